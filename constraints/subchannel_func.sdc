# Subchannel partition, functional mode

source /opt/signoff/sdc.tcl

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clocks
create_clock -name clk_dfi -period 1000 [get_ports clk_dfi]
create_clock -name clk_par -period 2000 [get_ports clk_par]
set_clock_uncertainty -setup 30 [get_clocks clk_dfi]
set_clock_uncertainty -hold 10 [get_clocks clk_dfi]
set_clock_uncertainty -setup 60 [get_clocks clk_par]
set_clock_uncertainty -hold 10 [get_clocks clk_par]

# clk_par reaches the partition one divider stage (register and buffer) after
# clk_dfi, and its tree here is built that much shorter, so that both clocks
# meet at the registers of the check-symbol port. The offset follows the
# corner, which sign-off names in SIGNOFF_ROLE and the flow in corner_role.
# The values are the offsets between the two clock pins in flat timing of
# run R9 (131 ps at SS, 83 ps at FF; typical taken between), where the top
# lines up the partitions' registers of both clocks. The values of R8's fit
# (109 and 78 ps) put the clk_par pin 22 ps (SS) and 5 ps (FF) earlier than
# the top delivers it, so that flat timing found hold misses on clk_dfi to
# clk_par paths that the partition alone had met. The divider's cells and
# the top's trunks scale differently from the partition's trees between the
# corners, and the fast value of 57 ps once hid 16 ps of hold at FF.
set divider_delays {slow 131 typical 107 fast 83}
set divider_corner slow
foreach name {::corner_role ::SIGNOFF_ROLE} {
    if {[info exists $name]} {
        set divider_corner [set $name]
    }
}
set divider_delay [dict get $divider_delays $divider_corner]
set_clock_latency -source $divider_delay [get_clocks clk_par]

# Before the tree is built, the planned tree delays stand in for it. They
# cancel the divider stage above on paths between the two clocks.
if {!$tree_built} {
    set_clock_latency 300 [get_clocks clk_dfi]
    set_clock_latency [expr {300 - $divider_delay}] [get_clocks clk_par]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Neighbours' drivers and loads
# Views for the block are written without the driver, because the timing
# model would count it into every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set dfi_clock [at_mean_arrival clk_dfi]
set par_clock [at_mean_arrival clk_par]

# The block's DFI and host budgets, carried to the partition's pins
# The top adds its port buffer and the channel wire (channel). Both levels
# count from the mean arrival of their own registers, which the top's trees
# line up, but the top times its reference register late and the partition's
# clock pin early, which takes a tenth of the pin's insertion delay (trunk,
# about 265 ps at SS and 180 ps at FF). The balance tolerance of the trees
# comes on top. The derivation is in the specification, section Timing.
set channel 25
set trunk 27
set balance 10
set fast_channel 8
set fast_trunk 18
set late_share [expr {$channel + $trunk + $balance}]
set early_share [expr {$fast_channel - $fast_trunk - $balance}]

# DFI, south edge
set dfi_budget [expr {400 + $late_share}]
set_input_delay {*}$dfi_clock -max $dfi_budget [get_ports {dfi_rddata* dfi_rddata_valid}]
set_input_delay {*}$dfi_clock -min $early_share [get_ports {dfi_rddata* dfi_rddata_valid}]
set_output_delay {*}$dfi_clock -max $dfi_budget [get_ports {dfi_wrdata* dfi_wrdata_en}]
set_output_delay {*}$dfi_clock -min $early_share [get_ports {dfi_wrdata* dfi_wrdata_en}]

# Host, north edge
set host_budget [expr {450 + $late_share}]
set_input_delay {*}$dfi_clock -max $host_budget [get_ports -filter "direction == input" host_*]
set_input_delay {*}$dfi_clock -min $early_share [get_ports -filter "direction == input" host_*]
set_output_delay {*}$dfi_clock -max $host_budget [get_ports -filter "direction == output" host_*]
set_output_delay {*}$dfi_clock -min $early_share [get_ports -filter "direction == output" host_*]

# Configuration and status, north edge
# The register block's clk_reg registers are 400 to 500 um away at the north
# centre and are timed one clk_dfi period from these registers.
set register_budget 600
set_input_delay {*}$dfi_clock -max $register_budget [get_ports cfg_*]
set_input_delay {*}$dfi_clock -min 0 [get_ports cfg_*]
set_output_delay {*}$dfi_clock -max $register_budget [get_ports stat_*]
set_output_delay {*}$dfi_clock -min 0 [get_ports stat_*]

# Check-symbol bundles, inner and outer edges
# Requests launch on clk_dfi and are captured on clk_par at the bank one
# clk_dfi period later. Responses and the ready launch on clk_par at the bank.
# The partition farthest from its bank crosses three others in their lanes,
# so its own pins and each lane get a fixed share of the path:
#   launch    its register to the inner pins
#   crossing  one lane, pin to pin
#   bank      the top's wires to or from the bank's registers
set launch 200
set crossing 120
set bank 200
set lanes 3
set request_window [expr {1000 - 60}]
set ready_window [expr {1000 - 30}]
set response_window [expr {2000 - 60}]

set own_requests [get_ports -filter "direction == output" cs_*]
set_output_delay {*}$par_clock -max [expr {$request_window - $launch}] $own_requests
set_output_delay {*}$par_clock -min 0 $own_requests

set own_responses [get_ports -filter "direction == input" cs_*]
set_input_delay {*}$par_clock -max [expr {$bank + $lanes * $crossing}] $own_responses
set_input_delay {*}$par_clock -min 0 $own_responses

# A lane holds no register, and its hold is timed once, at the register
# that captures it, in the block's flat timing. Its outputs therefore take
# a minimum budget that a bare feedthrough of two port buffers meets at FF:
# counted from the same reference as the inputs, each lane would otherwise
# pay the derates and the offset between the two clocks again.
set lane_hold 30

for {set k 1} {$k <= $lanes} {incr k} {
    # Requests enter at the outer edge and leave at the inner edge
    set arrival [expr {$launch + ($k - 1) * $crossing}]
    set_input_delay {*}$dfi_clock -max $arrival [get_ports -filter "direction == input" ftq${k}_*]
    set_input_delay {*}$dfi_clock -min 0 [get_ports -filter "direction == input" ftq${k}_*]
    set_output_delay {*}$par_clock -max [expr {$request_window - $crossing - $arrival}] \
        [get_ports -filter "direction == output" ftr${k}_*]
    set_output_delay {*}$par_clock -min $lane_hold [get_ports -filter "direction == output" ftr${k}_*]

    # Responses enter at the inner edge and leave at the outer edge
    set arrival [expr {$bank + ($lanes - $k) * $crossing}]
    set_input_delay {*}$par_clock -max $arrival [get_ports -filter "direction == input" ftr${k}_*]
    set_input_delay {*}$par_clock -min 0 [get_ports -filter "direction == input" ftr${k}_*]
    set_output_delay {*}$dfi_clock -max [expr {$ready_window - $crossing - $arrival}] \
        [get_ports ftq${k}_req_ready]
    set_output_delay {*}$dfi_clock -min $lane_hold [get_ports ftq${k}_req_ready]
    set_output_delay {*}$par_clock -max [expr {$response_window - $crossing - $arrival}] \
        [get_ports ftq${k}_rsp_*]
    set_output_delay {*}$par_clock -min $lane_hold [get_ports ftq${k}_rsp_*]
}

# Test ports, south edge
# They carry no data in this mode, and get half a period each way.
set_input_delay {*}$dfi_clock -max 500 [get_ports scan_in*]
set_input_delay {*}$dfi_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$dfi_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$dfi_clock -min 0 [get_ports scan_out*]

# Resets
# Both are asynchronous and only clear the first two flops of their
# synchronizers. The bound below replaces their recovery check, and the input
# delays only keep the ports from counting as unconstrained. The partition
# takes 100 ps of the block's 600 ps from the port, and the top's wire to the
# pin the other 500 ps. The delays count from clk_dfi's own edge: with a
# reference pin the bound would start at that register's clock arrival,
# about 330 ps at SS, and clk_par's edge carries the divider's offset.
set_input_delay -clock clk_dfi 0 [get_ports {rst_dfi_n rst_par_n}]
set_max_delay -ignore_clock_latency 100 -from [get_ports {rst_dfi_n rst_par_n}]
set_false_path -hold -from [get_ports {rst_dfi_n rst_par_n}]

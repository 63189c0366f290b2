# Sorachi-ECC block, scan shift mode

source /opt/signoff/sdc.tcl

# Clock
# The clock generator's multiplexers put scan_clk on all three trees.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram7_64x256/* fakeram7_64x28/*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram7_64x256/* fakeram7_64x28/*}]

# Mode
# The scan multiplexers pass scan_clk to all three trees
set_case_analysis 1 [get_ports scan_mode]
# clk_dfi is held low, so that the clock multiplexers, whose gates take it
# on more than one input, pass scan_clk alone
set_case_analysis 0 [get_ports clk_dfi]
# The dividers stop with clk_dfi, and the multiplexers then pass scan_clk
# alone, with no gating check against the divided clocks
set_case_analysis 0 [get_pins {u_clock_gen.u_par_buffer.u_buffer/Y u_clock_gen.u_reg_buffer.u_buffer/Y}]

# Neighbours' drivers and loads
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set scan_clock [at_mean_arrival scan_clk]

# Test ports, south edge
# scan_en stays free, so that both the shift and the capture paths of the
# scan flops are timed and repaired for hold.
set_input_delay {*}$scan_clock -max 3000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# Functional ports
# Their values do not matter while shifting, but every path stays timed.
# Inputs that nothing reads count from the clock's own edge, because with
# a reference pin on the tree the timer takes such a port for an
# unconstrained endpoint.
set functional_inputs {}
set unread_inputs {}
foreach port [get_ports -filter "direction == input" {dfi* host* sched_* reg_*}] {
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]] > 0} {
        lappend functional_inputs $port
    } else {
        lappend unread_inputs $port
    }
}
if {[llength $unread_inputs] > 0} {
    set_input_delay -clock scan_clk -max 3000 $unread_inputs
    set_input_delay -clock scan_clk -min 0 $unread_inputs
}
set functional_outputs [get_ports -filter "direction == output" {dfi* host* sched_* reg_*}]
set_input_delay {*}$scan_clock -max 3000 $functional_inputs
set_input_delay {*}$scan_clock -min 0 $functional_inputs
set_output_delay {*}$scan_clock -max 3000 $functional_outputs
set_output_delay {*}$scan_clock -min 0 [get_ports -filter "direction == output" {sched_* reg_*}]

# The DFI and host outputs leave the partitions' clk_dfi registers. The
# reference register above sits on the clk_par tree, into which the top
# delays scan_clk by the divider's delay, so they get that delay back, a
# little under the offset between the two trees in flat timing (run R8:
# 129 ps at SS, 82 ps at FF). Counted from the reference, they asked for
# 25,000 hold buffers (run R8).
set divider_delays {slow 110 typical 90 fast 70}
set divider_corner slow
foreach name {::corner_role ::SIGNOFF_ROLE} {
    if {[info exists $name]} {
        set divider_corner [set $name]
    }
}
set_output_delay {*}$scan_clock -min [dict get $divider_delays $divider_corner] \
    [get_ports -filter "direction == output" {dfi* host*}]

# Resets
# Asynchronous, as in the functional mode. The input delay counts from the
# clock's own edge, because a reference pin on the tree would add its
# latency to the bound.
set_input_delay -clock scan_clk 0 [get_ports {rst_dfi_n rst_par_n rst_reg_n}]
set_max_delay -ignore_clock_latency 600 -from [get_ports {rst_dfi_n rst_par_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_dfi_n rst_par_n rst_reg_n}]
# The layout stages hold the partitions' reset pins tighter, for the reason
# that the functional constraints give.
if {[info exists ::env(STAGE)] && $::env(STAGE) ne "views"} {
    set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_dfi_n rst_par_n}] \
        -to [get_pins -quiet {u_subchannel*/rst_dfi_n u_subchannel*/rst_par_n}]
}

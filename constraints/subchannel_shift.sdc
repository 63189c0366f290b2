# Subchannel partition, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The top's clock generator puts scan_clk on both clock pins in this mode,
# and delays it into its clk_par tree by a chain of buffers in place of the
# divider, so that the trees keep about the balance of mode func while
# shifting. scan_clk reaches the clk_par pin as a clock of its own, as late
# against the clk_dfi pin as flat timing of run R9 found in this mode: 84 ps
# at SS and 115 ps at FF (typical taken between). The chain scales
# differently from the divider between the corners, so that the offset is
# not the functional one. With the functional offsets here (109 and 78 ps),
# flat timing missed hold by up to 5.7 ps on 353 clk_dfi to clk_par
# endpoints at FF. Hold repair then takes no credit from an earlier clk_par
# tree.
create_clock -name scan_clk -period 10000 [get_ports clk_dfi]
create_clock -name scan_clk_par -period 10000 [get_ports clk_par]
set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_clk_par}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk scan_clk_par}]

set pin_offsets {slow 84 typical 100 fast 115}
set divider_corner slow
foreach name {::corner_role ::SIGNOFF_ROLE} {
    if {[info exists $name]} {
        set divider_corner [set $name]
    }
}
set_clock_latency -source [dict get $pin_offsets $divider_corner] [get_clocks scan_clk_par]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
set functional_inputs [get_ports -filter "direction == input" {dfi_* host_* cs_* ftq* ftr* cfg_*}]
set functional_outputs [get_ports -filter "direction == output" {dfi_* host_* cs_* ftq* ftr* stat_*}]
set_input_delay {*}$scan_clock -max 3000 $functional_inputs
set_input_delay {*}$scan_clock -min 0 $functional_inputs
set_output_delay {*}$scan_clock -max 3000 $functional_outputs
set_output_delay {*}$scan_clock -min 0 $functional_outputs

# Lanes hold no register, as in mode func
set_output_delay {*}$scan_clock -min 30 [get_ports -filter "direction == output" {ftq* ftr*}]

# Resets
# Asynchronous, and timed from the clock's own edge, as in the functional
# mode
set_input_delay -clock scan_clk 0 [get_ports {rst_dfi_n rst_par_n}]
set_max_delay -ignore_clock_latency 100 -from [get_ports {rst_dfi_n rst_par_n}]
set_false_path -hold -from [get_ports {rst_dfi_n rst_par_n}]

# Subchannel partition, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The top's clock generator puts scan_clk on both clock pins in this mode,
# and delays it into its clk_par tree by a chain of buffers in place of the
# divider, so that the trees keep about the balance of mode func while
# shifting. scan_clk reaches the clk_par pin as a clock of its own, later
# than the clk_dfi pin by an offset that follows the top's trees, not the
# divider: flat timing found 84 ps at SS and 115 ps at FF in run R9, and
# about 40 ps at FF in run R10. The pin therefore takes a range of 35 to
# 120 ps at every corner, so that hold is repaired for both.
create_clock -name scan_clk -period 10000 [get_ports clk_dfi]
create_clock -name scan_clk_par -period 10000 [get_ports clk_par]
set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_clk_par}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk scan_clk_par}]
set_clock_latency -source -early 35 [get_clocks scan_clk_par]
set_clock_latency -source -late 120 [get_clocks scan_clk_par]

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

# Sorachi-ECC block, functional mode

source /opt/signoff/sdc.tcl

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clocks
# The divided clocks start on the named buffers behind the divider registers,
# because the tree builder crashes on a generated clock on a register output.
create_clock -name clk_dfi -period 1000 [get_ports clk_dfi]
create_generated_clock -name clk_par -source [get_ports clk_dfi] -divide_by 2 \
    [get_pins u_clock_gen.u_par_buffer.u_buffer/Y]
create_generated_clock -name clk_reg -source [get_ports clk_dfi] -divide_by 4 \
    [get_pins u_clock_gen.u_reg_buffer.u_buffer/Y]
set_clock_uncertainty -setup 30 [get_clocks clk_dfi]
set_clock_uncertainty -hold 10 [get_clocks clk_dfi]
set_clock_uncertainty -setup 60 [get_clocks clk_par]
set_clock_uncertainty -hold 10 [get_clocks clk_par]
set_clock_uncertainty -setup 120 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# Before the tree is built, every register is taken at the planned insertion
# delay, the partitions' registers too: their timing views take their own
# tree off the delay at their clock pins.
if {!$tree_built} {
    set_clock_latency 550 [get_clocks {clk_dfi clk_par clk_reg}]
}

# Variation
# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram7_64x256/* fakeram7_64x28/*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram7_64x256/* fakeram7_64x28/*}]

# Mode
# The scan multiplexers pass the mission clocks
set_case_analysis 0 [get_ports scan_mode]
# Scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low, so that the clock multiplexers, whose gates take it
# on more than one input, pass the mission clocks alone
set_case_analysis 0 [get_ports scan_clk]

# Neighbours' drivers and loads
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set dfi_clock [at_mean_arrival clk_dfi]
set par_clock [at_mean_arrival clk_par]
set reg_clock [at_mean_arrival clk_reg]

# DFI, south edge, and the PHY's sync pulse
set_input_delay {*}$dfi_clock -max 400 [get_ports -filter "direction == input" dfi*]
set_input_delay {*}$dfi_clock -min 0 [get_ports -filter "direction == input" dfi*]
set_output_delay {*}$dfi_clock -max 400 [get_ports -filter "direction == output" dfi*]
set_output_delay {*}$dfi_clock -min 0 [get_ports -filter "direction == output" dfi*]

# Host ports, north edge
set_input_delay {*}$dfi_clock -max 450 [get_ports -filter "direction == input" host*]
set_input_delay {*}$dfi_clock -min 0 [get_ports -filter "direction == input" host*]
set_output_delay {*}$dfi_clock -max 450 [get_ports -filter "direction == output" host*]
set_output_delay {*}$dfi_clock -min 0 [get_ports -filter "direction == output" host*]

# Scheduler port, north centre
set_input_delay {*}$par_clock -max 900 [get_ports -filter "direction == input" sched_*]
set_input_delay {*}$par_clock -min 0 [get_ports -filter "direction == input" sched_*]
set_output_delay {*}$par_clock -max 900 [get_ports -filter "direction == output" sched_*]
set_output_delay {*}$par_clock -min 0 [get_ports -filter "direction == output" sched_*]

# Register port, north centre
# Write-data bits that no register reads count from the clock's own edge,
# because with a reference pin on the tree the timer takes such a port for
# an unconstrained endpoint.
set read_inputs {}
set unread_inputs {}
foreach port [get_ports -filter "direction == input" reg_*] {
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]] > 0} {
        lappend read_inputs $port
    } else {
        lappend unread_inputs $port
    }
}
set_input_delay {*}$reg_clock -max 2000 $read_inputs
set_input_delay {*}$reg_clock -min 0 $read_inputs
if {[llength $unread_inputs] > 0} {
    set_input_delay -clock clk_reg -max 2000 $unread_inputs
    set_input_delay -clock clk_reg -min 0 $unread_inputs
}
set_output_delay {*}$reg_clock -max 2000 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$reg_clock -min 0 [get_ports -filter "direction == output" reg_*]

# Test ports, south edge
# They carry no data in this mode, and get half a period each way.
set_input_delay {*}$dfi_clock -max 500 [get_ports scan_in*]
set_input_delay {*}$dfi_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$dfi_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$dfi_clock -min 0 [get_ports scan_out*]

# Resets
# All three are asynchronous and only clear the first two flops of their
# synchronizers, here and in the partitions. The bound below replaces their
# recovery check, and the input delays only keep the ports from counting as
# unconstrained. They count from clk_dfi's own edge: a reference pin on the
# tree would add its latency to the bound, and so does a divided clock, whose
# source latency (the divider, 156 ps at SS) sign-off's timer adds to an
# input's launch despite -ignore_clock_latency (run R9: rst_par_n then missed
# by 13.6 ps on 580 ps of wire, which the flow's timer put at 142 ps slack).
set_input_delay -clock clk_dfi 0 [get_ports {rst_dfi_n rst_par_n rst_reg_n}]
set_max_delay -ignore_clock_latency 600 -from [get_ports {rst_dfi_n rst_par_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_dfi_n rst_par_n rst_reg_n}]

# Flat timing holds the whole path from the port to the synchronizers inside
# the partitions to the 600 ps, of which the partition takes 100 ps from its
# pin (run R9: -12.1 ps, 580 ps to partition 0's pin and 64 ps inside). At
# the top, the bound above ends at the synchronizer behind the pin, which
# the partition's timing view gives a setup time of about -120 ps, the
# latency of its own tree, so it holds the wire to the pin to about 720 ps.
# The layout stages therefore hold the wire to the partitions' reset pins to
# the other 500 ps. Sign-off and flat timing read the bound alone.
if {[info exists ::env(STAGE)] && $::env(STAGE) ne "views"} {
    set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_dfi_n rst_par_n}] \
        -to [get_pins -quiet {u_subchannel*/rst_dfi_n u_subchannel*/rst_par_n}]
}

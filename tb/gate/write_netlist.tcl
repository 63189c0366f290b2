# Routed netlist for simulation

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/settings.tcl
set_thread_count 4

read_db $::env(LAYOUT)

# Leave out the taps and fill, which have no simulation model
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $::env(NETLIST)
puts "write_netlist: $::env(NETLIST)"

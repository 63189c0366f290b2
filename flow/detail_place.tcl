# Port buffers, repair and detailed placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

foreach lib [concat [cell_libs slow] [design_libs $design slow]] {
    read_liberty $lib
}
read_db $build_dir/scan_stitch.odb
read_sdc $constraints_dir/${design}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [dict get $signal_layers $design] -clock [dict get $clock_layers $design]
estimate_parasitics -placement

# Buffer every port, so that the neighbours see one known cell at each pin
# and the lanes are buffered at both edges
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slew, load and fan-out, then setup
repair_design
repair_timing -setup -setup_margin 0

# Legalize
detailed_placement
improve_placement
check_placement -verbose
global_connect

check_setup -verbose

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

estimate_parasitics -placement
report_stage place $build_dir/reports $design

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog -remove_cells [list $tap_master] $build_dir/$design.place.v
puts "place: done"

# Global placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

foreach lib [concat [cell_libs slow] [design_libs $design slow]] {
    read_liberty $lib
}
read_db $build_dir/pdn.odb
read_sdc $constraints_dir/${design}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [dict get $signal_layers $design] -clock [dict get $clock_layers $design]

# Spread the cells a little above the core's utilization, so that wires of
# the XOR trees stay short and room is left for repair.
global_placement -timing_driven -density $placement_density -random_seed 1
global_connect

estimate_parasitics -placement
report_stage global_place $build_dir/reports $design

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

write_db $build_dir/global_place.odb
puts "global_place: done"

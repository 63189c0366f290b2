# Clock tree

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set design $::env(DESIGN)
source [file dirname [info script]]/closure_$design.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

read_libraries $design
read_db $build_dir/place.odb
read_scenes $design {func slow}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [dict get $signal_layers $design] -clock [dict get $clock_layers $design]

# Price clock wires as M5
# The platform's clock estimate (51 ohm/um) is far above the M4 to M6
# wires that the tree is routed on, and builds a tree too deep.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set db_block [ord::get_db_block]

# Build and balance the trees
# Each level's file leaves its trees built and timed in every scene.
source [file dirname [info script]]/trees_$design.tcl

estimate_parasitics -placement
report_clock_tree cts_built $build_dir/reports

# Repair setup, then hold in every scene
repair_timing -setup -setup_margin 0
if {$cts_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin \
        -max_buffer_percent $hold_buffers -warn_on_max_buffer_count
}

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Read the constraints again, since the repairs may have resized the
# registers that the port budgets refer to
read_scenes $design $timing_scenes
check_setup -verbose

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

estimate_parasitics -placement
report_stage cts $build_dir/reports $design
report_clock_tree cts $build_dir/reports

write_db $build_dir/cts.odb
puts "cts: done"

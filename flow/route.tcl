# Routing and fill

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set design $::env(DESIGN)
source [file dirname [info script]]/closure_$design.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

read_libraries $design
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_scenes $design $timing_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal [dict get $signal_layers $design] -clock [dict get $clock_layers $design]
set reports $build_dir/reports

# Tool settings of the level, where it has any
if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)]} {
    source $::env(STAGE_HOOKS)
}

# Global route
# The congestion report lists every gcell edge that overflows.
set_global_routing_layer_adjustment [dict get $signal_layers $design] $routing_adjustment
# Less room kept on some upper layers, where the level's closure says so
if {[info exists upper_routing_adjustment]} {
    foreach {layers adjustment} $upper_routing_adjustment {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route $reports $design

# Repair on the global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffers -warn_on_max_buffer_count
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage global_route_repair $reports $design

# Antennas
repair_antennas -jumper_only
check_antennas -report_file $reports/antenna_global.rpt

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

check_antennas -report_file $reports/antenna.rpt

# Fill every gap in the rows
filler_placement $filler_cells
check_placement -verbose
global_connect

# Read the constraints again, since the repairs may have resized the
# registers that the port budgets refer to
read_scenes $design $timing_scenes

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

# Save before extraction, which drops the router's patches
write_db $build_dir/route.odb

# Time the extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_stage route $reports $design
report_clock_tree route $reports
puts "route: done"

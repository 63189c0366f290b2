# Partition views for the top

source [file dirname [info script]]/settings.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $layout_threads

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
foreach lib [cell_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/place.odb

# The top drives the partition's pins itself, so the neighbours' driver stays
# out of the arcs.
set abstract_view 1
read_sdc $constraints_dir/${design}_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set view_dir $build_dir/abstract
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

puts "abstract: $corner view of $design"

# Hand-off views of a routed level

source [file dirname [info script]]/settings.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $layout_threads

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
foreach lib [concat [cell_libs $corner] [design_libs $design $corner]] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# The top drives the partition's pins itself, so the neighbours' driver stays
# out of the arcs.
set ::clock_tree_built 1
set abstract_view 1
read_scenes $design [list func $corner]
source $platform_dir/setRC.tcl

set view_dir $build_dir/views
file mkdir $view_dir

# Parasitics
extract_parasitics -ext_model_file $rc_rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# Timing model
write_timing_model -scene func_$corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# Abstract, netlist and constraints by mode, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $view_dir/$design.v
    read_scenes $design [list shift $corner]
    write_sdc -mode func_$corner $view_dir/${design}_func.sdc
    write_sdc -mode shift_$corner $view_dir/${design}_shift.sdc
}

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

puts "views: $corner views of $design"

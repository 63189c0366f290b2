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

    # Clip the obstructions to the outline
    # The rails of the first and last rows reach half their width beyond the
    # outline, and so would the obstructions, over the approach to every pin
    # at the north and south edges. Ten digits keep the top's 1134.918 um
    # from rounding to 2 nm beyond its outline.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double([[$block getDieArea] dx]) / $dbu}]
    set height [expr {double([[$block getDieArea] dy]) / $dbu}]
    set file [open $view_dir/$design.lef]
    set lines [split [read $file] \n]
    close $file
    set clipped {}
    set in_obstructions 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
            set in_obstructions 0
        } elseif {$in_obstructions && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> head x0 y0 x1 y1 tail]} {
            set line [format "%s%.10g %.10g %.10g %.10g%s" $head [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
                [expr {min($x1, $width)}] [expr {min($y1, $height)}] $tail]
        }
        lappend clipped $line
    }
    set file [open $view_dir/$design.lef w]
    puts -nonewline $file [join $clipped \n]
    close $file
    write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $view_dir/$design.v
    read_scenes $design [list shift $corner]
    write_sdc -mode func_$corner $view_dir/${design}_func.sdc
    write_sdc -mode shift_$corner $view_dir/${design}_shift.sdc
}

# Mean register arrival behind each clock pin
# The top balances its own registers to the partitions' with these. The
# divider's source latency of clk_par stays out, since the top's trees
# carry the divider themselves.
if {$design eq $partition} {
    set_mode func_$corner
    set_clock_latency -source 0 [get_clocks clk_par]
    set file [open $view_dir/${design}_$corner.arrival w]
    foreach clock {clk_dfi clk_par} {
        set mean [mean_clock_arrival $clock func_$corner]
        puts $file [format "%s %.2f" $clock $mean]
        puts [format "views: %s registers %.1f ps behind the pin at the %s corner" $clock $mean $corner]
    }
    close $file
}

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

puts "views: $corner views of $design"

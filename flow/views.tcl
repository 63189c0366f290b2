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

# Keep the worse of two models' clocked tables
# Timing groups are matched by pin, order, related pin, type and early flag.
# A table of the second model replaces the first's where
# its value at the smallest index is later, or earlier in an early group,
# and its template is added under a name of its own.
proc merge_clocked_arcs {path other_path} {
    set templates {}
    set tables {}
    set kinds {}
    set file [open $other_path]
    set pin ""
    set key ""
    set count 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> name]} {
            set block [list $line]
            while {[gets $file line] >= 0} {
                lappend block $line
                if {[regexp {^\s*\}\s*$} $line]} {
                    break
                }
            }
            dict set templates $name $block
        } elseif {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
            set count 0
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set key "$pin [incr count]"
            dict set kinds $key [list "" "" 0]
        } elseif {$key ne "" && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> value]} {
            dict set kinds $key [lreplace [dict get $kinds $key] 0 0 $value]
        } elseif {$key ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> value]} {
            dict set kinds $key [lreplace [dict get $kinds $key] 1 1 $value]
        } elseif {$key ne "" && [regexp {^\s*sdf_cond} $line]} {
            dict set kinds $key [lreplace [dict get $kinds $key] 2 2 1]
        } elseif {$key ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\S+)\)} $line -> kind name]} {
            set block [list $line]
            while {[gets $file line] >= 0} {
                lappend block $line
                if {[regexp {^\s*\}\s*$} $line]} {
                    break
                }
            }
            dict set tables $key $kind [list $name $block]
        }
    }
    close $file

    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set merged {}
    set used {}
    set replaced 0
    set template_end 0
    set group {}
    set pin ""
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
            set count 0
        }
        if {$group eq "" && ![regexp {^\s*timing\(\)} $line]} {
            lappend merged $line
            if {[regexp {^\s*lu_table_template\(} $line]} {
                set template_end -1
            } elseif {$template_end < 0 && [regexp {^\s*\}\s*$} $line]} {
                set template_end [llength $merged]
            }
            continue
        }
        lappend group $line
        if {[llength $group] == 1} {
            set key "$pin [incr count]"
            set depth 0
        }
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth > 0} {
            continue
        }

        # Split the group into its tables
        set related ""
        set type ""
        set early 0
        set parts {}
        set names {}
        for {set index 0} {$index < [llength $group]} {incr index} {
            set text [lindex $group $index]
            regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $text -> related
            regexp {^\s*timing_type\s*:\s*(\w+)} $text -> type
            if {[regexp {^\s*sdf_cond} $text]} {
                set early 1
            }
            if {[regexp {^\s*(\w+)\(\S+\)\s*\{} $text -> kind]} {
                set block [list $text]
                while {![regexp {^\s*\}\s*$} [lindex $group $index]]} {
                    lappend block [lindex $group [incr index]]
                }
                lappend parts $block
                lappend names $kind
            } else {
                lappend parts [list $text]
                lappend names ""
            }
        }

        # Take the other model's tables where they are worse
        if {[regexp {_edge$|^setup_|^hold_} $type] && [dict exists $tables $key]
                && [dict get $kinds $key] eq [list $related $type $early]} {
            set other [dict get $tables $key]
            foreach edge {rise fall} {
                set delay [expr {[string match *_edge $type] ? "cell_$edge" : "${edge}_constraint"}]
                set position [lsearch -exact $names $delay]
                if {$position < 0 || ![dict exists $other $delay]} {
                    continue
                }
                regexp {values\("\s*(-?[\d.eE+-]+)} [join [lindex $parts $position] " "] -> value
                regexp {values\("\s*(-?[\d.eE+-]+)} [join [lindex [dict get $other $delay] 1] " "] -> other_value
                if {$early ? $other_value >= $value : $other_value <= $value} {
                    continue
                }
                foreach kind [list $delay ${edge}_transition] {
                    set position [lsearch -exact $names $kind]
                    if {$position < 0 || ![dict exists $other $kind]} {
                        continue
                    }
                    lassign [dict get $other $kind] name block
                    dict set used $name 1
                    lset block 0 [string map [list "($name)" "(${name}_generated)"] [lindex $block 0]]
                    lset parts $position $block
                }
                incr replaced
            }
        }
        lappend merged {*}[concat {*}$parts]
        set group {}
    }

    # Templates of the tables taken over
    set added {}
    foreach name [dict keys $used] {
        set block [dict get $templates $name]
        lset block 0 [string map [list "($name)" "(${name}_generated)"] [lindex $block 0]]
        lappend added {*}$block
    }
    set merged [linsert $merged $template_end {*}$added]
    set file [open $path w]
    puts -nonewline $file [join $merged \n]
    close $file
    puts "views: $replaced clocked tables taken from the model with the generated clocks first"
}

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

# Arcs of the divided clocks
# Where a port is reached from a master clock and from a clock divided from
# it, the model writer keeps only the arcs of the clock defined first (run
# R9 at FF: host0_wack_valid 505 ps from clk_dfi, 530 ps from clk_par). A
# second model is therefore written with the masters defined again behind
# their generated clocks, and each clocked table keeps the worse of the two.
set_mode func_$corner
if {[llength [get_clocks -quiet -filter "is_generated == 1" *]] > 0} {
    with_output_to_variable text {report_clock_properties}
    foreach clock [get_clocks -filter "is_generated == 0" *] {
        set name [get_name $clock]
        foreach line [split $text \n] {
            if {[lindex $line 0] eq $name} {
                lassign $line - period rise fall
            }
        }
        set sources [get_property $clock sources]
        delete_clock $clock
        create_clock -name $name -period $period -waveform [list $rise $fall] $sources
        set_propagated_clock [get_clocks $name]
    }
    set other_model $view_dir/${design}_${corner}_generated.lib
    write_timing_model -scene func_$corner -library_name ${design}_$corner $other_model
    merge_clocked_arcs $view_dir/${design}_$corner.lib $other_model
    file delete $other_model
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

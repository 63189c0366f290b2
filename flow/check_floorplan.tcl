# Floorplan and scan check

source [file dirname [info script]]/settings.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
if {[info exists ::env(CHECK_DB)]} {
    set checked_db $::env(CHECK_DB)
} else {
    set checked_db $build_dir/scan_stitch.odb
}
set_thread_count $layout_threads

foreach lib [concat [cell_libs slow] [design_libs $design slow]] {
    read_liberty $lib
}
read_db $checked_db
read_sdc $constraints_dir/${design}_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set failures 0

proc fail {text} {
    puts "check: FAIL $text"
    incr ::failures
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Edge and layer of a port's pin
proc pin_place {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [microns [$box xCenter]]
    set y [microns [$box yCenter]]
    set layer [[$box getTechLayer] getName]
    set distances [list \
        west $x east [expr {$::width - $x}] \
        south $y north [expr {$::height - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    return [list $edge $x $y $layer]
}

# Routing layers against the specification's limits
set limits [open $project_dir/signoff/$design.limits.toml]
set limits_text [read $limits]
close $limits
regexp {\mtop_layer\s*=\s*"(M\d)"} $limits_text -> top_layer
set supply_layer ""
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits_text -> supply_layer
set signal_top [lindex [split [dict get $signal_layers $design] -] 1]
if {$signal_top ne $top_layer} {
    fail "signal layers end on $signal_top, the limit is $top_layer"
}
proc level_of {layer} {
    return [[[[ord::get_db_block] getTech] findLayer $layer] getRoutingLevel]
}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set limit [expr {$supply ? $supply_layer : $top_layer}]
    if {$limit eq ""} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [level_of $limit]} {
                fail "pin [$bterm getName] on [[$box getTechLayer] getName], above $limit"
                break
            }
        }
    }
}
if {$supply_layer ne ""} {
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [level_of $supply_layer]} {
                    fail "supply [$net getName] on [[$box getTechLayer] getName], above $supply_layer"
                    break
                }
            }
        }
    }
}
puts "check: routing layers up to $top_layer"

# Utilization of the core by cells, taps and macros
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "check: utilization %.1f%%" $utilization]
if {$design eq $partition && ($utilization < 100 * $utilization_target - 2 || $utilization > 100 * $utilization_target + 8)} {
    fail [format "utilization %.1f%% is off the %.0f%% target" $utilization [expr {100 * $utilization_target}]]
}

# Pins on their planned sides, clear of the corners
set side_rules [dict get $pin_sides $design]
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lassign [pin_place $bterm] edge x y layer
    set planned ""
    foreach {patterns side} $side_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned $side
                break
            }
        }
        if {$planned ne ""} {
            break
        }
    }
    if {$planned eq ""} {
        fail "pin $name has no planned side"
    } elseif {$planned ne $edge} {
        fail "pin $name on the $edge edge, planned $planned"
    }
    set along [expr {$edge in {north south} ? $x : $y}]
    set length [expr {$edge in {north south} ? $width : $height}]
    if {$along < $corner_keepout || $along > $length - $corner_keepout} {
        fail "pin $name within $corner_keepout um of a corner"
    }
    incr checked
}
puts "check: $checked pins on their sides"

# Partition bundles: slot k of each bit on the inner edge sits one slot above
# slot k - 1, and the outer edge's slot k - 1 is at the height of the inner
# slot k - 1
if {$design eq $partition} {
    set bundle_errors 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match cs_* $name]} {
            continue
        }
        set bit [string range $name 3 end]
        set previous [lindex [pin_place $bterm] 2]
        for {set lane 1} {$lane <= 3} {incr lane} {
            set inner [lindex [pin_place [$block findBTerm ftr${lane}_$bit]] 2]
            set outer [lindex [pin_place [$block findBTerm ftq${lane}_$bit]] 2]
            if {$inner <= $previous || abs($outer - $previous) > 0.001} {
                incr bundle_errors
            }
            set previous $inner
        }
    }
    if {$bundle_errors > 0} {
        fail "$bundle_errors bundle bits out of their slots"
    }
    puts "check: bundle slots"
}

# Macros inside the die, on their planned orientation
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name outside the die"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "macro $name is not fixed"
    }
    set planned [macro_orientation $name]
    if {$planned ne "" && [$inst getOrient] ne $planned} {
        fail "macro $name is [$inst getOrient], planned $planned"
    }
}
puts "check: $macros macros"

# Channels no wider than planned, and each tag SRAM beside its data SRAM with
# the pin edges aligned
set partition_boxes {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $partition} {
        lappend partition_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    } elseif {[regexp {^u_bank(\d+)\.} [$inst getName] -> bank] && $master in $sram_masters} {
        dict set banks $bank $master [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
    }
}
if {[llength $partition_boxes] > 0} {
    set partition_boxes [lsort -real -index 0 $partition_boxes]
    set half [expr {[llength $partition_boxes] / 2}]
    set rows [list [lrange $partition_boxes 0 $half-1] [lrange $partition_boxes $half end]]
    set gaps [list [lindex $partition_boxes 0 0] [expr {$width - [lindex $partition_boxes end 2]}]]
    foreach row $rows {
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            lappend gaps [expr {[lindex $right 0] - [lindex $left 2]}]
        }
    }
    foreach box $partition_boxes {
        lappend gaps [lindex $box 1] [expr {$height - [lindex $box 3]}]
    }
    set widest [tcl::mathfunc::max {*}$gaps]
    if {$widest > $max_channel + 0.001} {
        fail [format "a channel of %.2f um, wider than %.1f um" $widest $max_channel]
    }
    puts [format "check: channels up to %.2f um" $widest]
}
dict for {bank views} $banks {
    if {[dict size $views] != 2} {
        fail "bank $bank has [dict size $views] SRAMs"
        continue
    }
    lassign [dict get $views fakeram7_64x256] data_x0 data_y0 data_x1 data_y1 orientation
    lassign [dict get $views fakeram7_64x28] tag_x0 tag_y0 tag_x1 tag_y1
    set pin_edge_gap [expr {$orientation eq "R0" ? abs($tag_x0 - $data_x0) : abs($tag_x1 - $data_x1)}]
    set beside [expr {min(abs($tag_y0 - $data_y1), abs($data_y0 - $tag_y1))}]
    if {$pin_edge_gap > 0.06 || $beside > 2 * $macro_halo} {
        fail "bank $bank: tag SRAM not stacked on its data SRAM with aligned pin edges"
    }
}
if {[dict size $banks] > 0} {
    puts "check: [dict size $banks] banks stacked"
}

# Scan chains: each one joined from its scan input to its scan output, on one
# clock, and every scan flop in exactly one chain
set domain {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [get_full_name $cell] [get_name $clock]
    }
}
set chained {}
set chains 0
set record [open $build_dir/scan_chains.txt]
set lines [split [read $record] \n]
close $record
set flops {}
proc check_chain {index clock flops} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach name $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "chain $index: $name is missing"
            return
        }
        if {[[$inst findITerm SI] getNet] ne $net} {
            fail "chain $index broken before $name"
            return
        }
        set plain [string map {\\ {}} $name]
        if {![dict exists $::domain $plain] || [dict get $::domain $plain] ne $clock} {
            fail "chain $index on $clock holds $name of another clock"
        }
        if {[unscanned $name]} {
            fail "chain $index holds $name, which stays out of the chains"
        }
        if {[dict exists $::chained $name]} {
            fail "$name is in two chains"
        }
        dict set ::chained $name $index
        set net [[$inst findITerm QN] getNet]
    }
    if {[[$block findBTerm "scan_out\[$index\]"] getNet] ne $net} {
        fail "chain $index does not reach scan_out\[$index\]"
    }
}
foreach line $lines {
    if {[regexp {^chain (\d+) (\S+)} $line -> index clock]} {
        if {[info exists current]} {
            check_chain {*}$current $flops
        }
        set current [list $index $clock]
        set flops {}
        incr chains
    } elseif {[string trim $line] ne ""} {
        lappend flops [string trim $line]
    }
}
if {[info exists current]} {
    check_chain {*}$current $flops
}
set own_inputs 0
foreach port [get_ports {scan_in[*]}] {
    set net [[$block findBTerm [get_name $port]] getNet]
    set reaches_partition 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $partition} {
                set reaches_partition 1
            }
        }
    }
    if {!$reaches_partition} {
        incr own_inputs
    }
}
if {$chains != $own_inputs} {
    fail "$chains chains for $own_inputs scan inputs of this level"
}
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        incr loose
    }
}
if {$loose > 0} {
    fail "$loose scan flops in no chain"
}
puts "check: $chains chains, [dict size $chained] flops"

if {$failures > 0} {
    puts "check: $failures failures"
    exit 1
}

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

puts "check: pass"

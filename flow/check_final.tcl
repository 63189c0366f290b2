# Routed database check

source [file dirname [info script]]/settings.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
if {[info exists ::env(CHECK_DB)]} {
    set checked_db $::env(CHECK_DB)
} else {
    set checked_db $build_dir/final.odb
}
if {[info exists ::env(PARTITION_DB)]} {
    set partition_db $::env(PARTITION_DB)
} else {
    set partition_db $build_root/$partition/final.odb
}

# The specification's SLVT limit
set max_slvt_share 0.28
set failures 0

proc fail {text} {
    puts "final: FAIL $text"
    incr ::failures
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc percent {part whole} {
    return [expr {100.0 * $part / max($whole, 1)}]
}

# Load one level's database, or stop
proc load_level {path level} {
    if {![file readable $path] || [catch {read_db $path}]} {
        puts "final: FAIL cannot read $path"
        exit 1
    }
    set name [[ord::get_db_block] getName]
    if {$name ne $level} {
        puts "final: FAIL $path holds $name, not $level"
        exit 1
    }
    puts "final: read $level from $path"
}

# Count the loaded level
# Standard cells are the core masters other than taps and fillers (the
# CORE_WELLTAP and CORE_SPACER classes, decaps among the latter), tie cells
# included. The SRAMs and the partitions are macros and are not counted.
# Utilization is that of the core by cells, taps and macros, fillers left
# out.
proc census {} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set used 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} {
            continue
        }
        incr used [expr {[$master getWidth] * [$master getHeight]}]
        if {![$master isCore] || $type eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set utilization [percent $used [expr {double([$core dx]) * [$core dy]}]]
    if {$cells == 0} {
        fail "[$block getName] has no standard cells"
    }
    return [list $cells $slvt $utilization]
}

proc report_share {what cells slvt} {
    set share [percent $slvt $cells]
    puts [format "final: %s %d cells, %d SLVT (%.1f%%)" $what $cells $slvt $share]
    if {$share > 100 * $::max_slvt_share} {
        fail [format "%s SLVT share %.1f%% over %.0f%%" $what $share [expr {100 * $::max_slvt_share}]]
    }
}

# Partition level
if {$design eq $partition} {
    load_level $checked_db $partition
    lassign [census] cells slvt utilization
    report_share $partition $cells $slvt
    puts [format "final: utilization %.1f%% (%.0f%% at the floorplan)" $utilization [expr {100 * $utilization_target}]]
} elseif {$design eq $block} {

    # Partition figures, for the block as a whole
    load_level $partition_db $partition
    lassign [census] partition_cells partition_slvt partition_utilization
    set partition_die [[ord::get_db_block] getDieArea]
    set partition_size [list [$partition_die dx] [$partition_die dy]]
    puts [format "final: %s %d cells, %d SLVT (%.1f%%), utilization %.1f%%" $partition \
        $partition_cells $partition_slvt [percent $partition_slvt $partition_cells] $partition_utilization]
    ord::clear

    # Top level
    load_level $checked_db $block
    lassign [census] cells slvt utilization
    report_share "top" $cells $slvt
    puts [format "final: top utilization %.1f%%" $utilization]

    # Partition copies, their size against the partition's database
    set db_block [ord::get_db_block]
    set die [$db_block getDieArea]
    set partition_boxes {}
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $partition} {
            continue
        }
        if {[list [$master getWidth] [$master getHeight]] ne $partition_size} {
            fail "$partition in the top is not the size of $partition_db"
        }
        set box [$inst getBBox]
        lappend partition_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    set copies [llength $partition_boxes]
    if {$copies != $partition_count} {
        fail "$copies copies of $partition, $partition_count planned"
    }

    # Whole block
    report_share "block" [expr {$cells + $copies * $partition_cells}] [expr {$slvt + $copies * $partition_slvt}]

    # Channels as the floorplan check measures them: between neighbours in
    # the west and east groups, and from every partition to the die edges
    if {$copies > 0} {
        set partition_boxes [lsort -real -index 0 $partition_boxes]
        set half [expr {$copies / 2}]
        set x0 [microns [$die xMin]]
        set y0 [microns [$die yMin]]
        set x1 [microns [$die xMax]]
        set y1 [microns [$die yMax]]
        set gaps [list [expr {[lindex $partition_boxes 0 0] - $x0}] [expr {$x1 - [lindex $partition_boxes end 2]}]]
        foreach row [list [lrange $partition_boxes 0 $half-1] [lrange $partition_boxes $half end]] {
            foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
                lappend gaps [expr {[lindex $right 0] - [lindex $left 2]}]
            }
        }
        foreach box $partition_boxes {
            lappend gaps [expr {[lindex $box 1] - $y0}] [expr {$y1 - [lindex $box 3]}]
        }
        set widest [tcl::mathfunc::max {*}$gaps]
        puts [format "final: channels %.2f to %.2f um" [tcl::mathfunc::min {*}$gaps] $widest]
        if {$widest > $max_channel + 0.001} {
            fail [format "a channel of %.2f um, wider than %.1f um" $widest $max_channel]
        }
    }
} else {
    fail "no such level: $design"
}

if {$failures > 0} {
    puts "final: failed ($failures)"
    exit 1
}
puts "final: pass"

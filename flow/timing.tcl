# Stage reports

# Worst and total negative slack of one path group
proc group_slack {group delay {corner ""}} {
    set worst ""
    set total 0.0
    set failing 0
    set scope [expr {$corner eq "" ? {} : [list -scene $corner]}]
    foreach end [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -slack_max 1e9 {*}$scope] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

# Slack by clock, the bundle of the partition farthest from its bank, the
# worst paths, and the design's size
proc report_stage {stage dir design} {
    file mkdir $dir
    set summary [open $dir/$stage.summary w]
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $summary [format "cells %d" $cells]
    puts $summary [format "cell_area_um2 %.1f" $area]
    puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $summary [format "core_area_um2 %.1f" $core_area]
    # With several scenes loaded each gets its own lines
    set scenes [lmap scene [sta::scenes] { $scene name }]
    if {[llength $scenes] == 1} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            lassign [group_slack $name max] worst total failing
            puts $summary [format "setup %s wns %.1f tns %.1f failing %d" $name $worst $total $failing]
            lassign [group_slack $name min] worst total failing
            puts $summary [format "hold %s wns %.1f tns %.1f failing %d" $name $worst $total $failing]
        }
    }
    foreach scene [expr {[llength $scenes] > 1 ? $scenes : {}}] {
        set_mode $scene
        foreach clock [all_clocks] {
            set name [get_name $clock]
            lassign [group_slack $name max $scene] worst total failing
            puts $summary [format "setup %s %s wns %.1f tns %.1f failing %d" $name $scene $worst $total $failing]
            lassign [group_slack $name min $scene] worst total failing
            puts $summary [format "hold %s %s wns %.1f tns %.1f failing %d" $name $scene $worst $total $failing]
        }
    }
    if {[llength $scenes] > 1} {
        set_mode [lindex $scenes 0]
    }
    close $summary

    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $dir/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/$stage.hold.rpt
    if {$design eq $::partition} {
        set requests [get_ports -filter "direction == output" cs_*]
        set responses [get_ports -filter "direction == input" cs_*]
        report_checks -path_delay max -to $requests -fields {slew cap fanout} -digits 1 > $dir/$stage.bundle.rpt
        report_checks -path_delay max -from $responses -fields {slew cap fanout} -digits 1 >> $dir/$stage.bundle.rpt
    } else {
        set requests [get_pins -filter "direction == output" u_${::partition}0/cs_*]
        set responses [get_pins -filter "direction == input" u_${::partition}0/cs_*]
        report_checks -path_delay max -through $requests -fields {slew cap fanout} -digits 1 > $dir/$stage.bundle.rpt
        report_checks -path_delay max -through $responses -fields {slew cap fanout} -digits 1 >> $dir/$stage.bundle.rpt
    }
    set file [open $dir/$stage.summary]
    foreach line [split [string trim [read $file]] \n] {
        puts "$stage: $line"
    }
    close $file
}

# Earliest and latest arrival of a clock at its registers in a scene, with
# the partitions' own trees, and the skew as the timer gives it
proc clock_latency_range {clock scene} {
    with_output_to_variable text [list report_clock_latency -clock $clock -scenes $scene -include_internal_latency -digits 1]
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $text -> early late skew]} {
        return {}
    }
    return [list $early $late $skew]
}

# Insertion and skew of each clock at each corner, at the registers
# Latencies include the derates and, at the top, the partitions' own trees
# as their timing views give them.
proc report_clock_tree {stage dir} {
    file mkdir $dir
    set summary [open $dir/$stage.clocks w]
    file delete $dir/$stage.clocks.rpt
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach scene $scenes {
        set_mode $scene
        foreach clock [all_clocks] {
            set name [get_name $clock]
            report_clock_latency -clock $clock -scenes $scene -include_internal_latency -digits 1 >> $dir/$stage.clocks.rpt
            set range [clock_latency_range $clock $scene]
            if {[llength $range] == 3} {
                puts $summary [format "clock %s %s insertion %.1f to %.1f skew %.1f" $name $scene {*}$range]
            } else {
                puts $summary "clock $name $scene no registers"
            }
        }
    }
    set_mode [lindex $scenes 0]
    close $summary
    set file [open $dir/$stage.clocks]
    foreach line [split [string trim [read $file]] \n] {
        puts "$stage: $line"
    }
    close $file
}

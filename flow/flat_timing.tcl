# Flat timing of the block

source [file dirname [info script]]/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

# Four threads, so that two sessions can run beside other work
set_thread_count 4

# Inputs and outputs
proc input_file {variable default} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
    if {![file isfile $path]} {
        error "flat: $variable $path is missing"
    }
    return $path
}
set top_db [input_file TOP_DB $build_root/$block/final.odb]
set top_spef [input_file TOP_SPEF $build_root/$block/final.spef]
set partition_netlist [input_file PARTITION_NETLIST $build_root/$partition/views/$partition.v]
set partition_spef [input_file PARTITION_SPEF $build_root/$partition/final.spef]
set sdc [input_file SDC $constraints_dir/${block}_$mode.sdc]
set flat_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "$build_root/$block/flat"}]
file mkdir $flat_dir
set run ${mode}_$corner
set summary [open $flat_dir/$run.summary w]

# Print a result line and keep it in the summary
proc note {text} {
    puts "flat: $::mode $::corner $text"
    puts $::summary "$::mode $::corner $text"
    flush $::summary
}

# Limits of the specification, in ps
# FLAT_LIMITS, a list of names and values, replaces some of them, so that a
# check can be seen to fail.
set insertion_limits {clk_dfi 600 clk_par 715 clk_reg 715}
set skew_limit 100
set ratio_limit 100
if {[info exists ::env(FLAT_LIMITS)]} {
    foreach {name value} $::env(FLAT_LIMITS) {
        switch -- $name {
            skew { set skew_limit $value }
            ratio { set ratio_limit $value }
            default { dict set insertion_limits $name $value }
        }
    }
}
set failures {}

# Libraries of the corner
# The partition's own Liberty stays out, so that its copies link to the netlist.
foreach lib [concat [cell_libs $corner] $sram_libs] {
    read_liberty $lib
}

# Top netlist from the routed database, partition netlist below it
# The copies keep their hierarchy, because read_spef -path needs the
# partition's ports.
read_db $top_db
set top_netlist $flat_dir/${block}_$run.v
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $top_netlist
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier $block
puts "flat: linked $block with $partition_count copies of $partition"

# Parasitics
read_spef $top_spef
for {set index 0} {$index < $partition_count} {incr index} {
    read_spef -path u_$partition$index $partition_spef
}

# Check that every wire is annotated
# The unused carry outputs of the adders drive nets with no other pin, which
# have no wire and no parasitics, so they are left out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation \
        -> unannotated listed partial]} {
    error "flat: the annotation report cannot be read"
}
set unloaded 0
set bare {}
foreach name [split [string trim $listed] \n] {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq ""} {
        error "flat: unannotated driver [string trim $name] is not found"
    }
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
        lappend bare [get_full_name $pin]
    } else {
        incr unloaded
    }
}
if {$unloaded + [llength $bare] != $unannotated} {
    error "flat: the annotation report lists [expr {$unloaded + [llength $bare]}] of $unannotated drivers"
}
note "parasitics unannotated [llength $bare] partial $partial unloaded $unloaded"
foreach name [lrange $bare 0 9] {
    puts "flat: unannotated $name"
}
if {[llength $bare] > 0 || $partial > 0} {
    lappend failures parasitics
}

# Constraints of the top with the trees built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the top's parasitics again, since loads set after them are timed
# wrongly until then
read_spef $top_spef

# Slack by capture clock
# Every endpoint counts once for each clock that captures it: data, output,
# recovery, removal and clock gating checks alike.
foreach {check delay} {setup max hold min} {
    set worst {}
    set total {}
    set failing {}
    foreach name [concat [lmap clock [all_clocks] { get_name $clock }] unclocked] {
        dict set total $name 0.0
        dict set failing $name 0
    }
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -slack_max 1e9] {
        set clock [get_property $end endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            error "flat: $check slack '$slack' at [get_full_name [get_property $end endpoint]] is not a number"
        }
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 0] {
        set slack [get_property $end slack]
        if {$slack >= 0} {
            continue
        }
        set clock [get_property $end endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        dict set total $name [expr {[dict get $total $name] + $slack}]
        dict incr failing $name
    }
    foreach name [dict keys $total] {
        if {![dict exists $worst $name]} {
            if {$name ne "unclocked"} {
                note "$check $name no paths"
            }
            continue
        }
        note [format "%s %s wns %.1f tns %.1f failing %d" $check $name [dict get $worst $name] \
            [dict get $total $name] [dict get $failing $name]]
        if {[dict get $worst $name] < 0 && $check ni $failures} {
            lappend failures $check
        }
    }
}

# Worst five endpoints of each check
set paths_report $flat_dir/$run.paths.rpt
file delete $paths_report
foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -slack_max 1e9]
    foreach end [lrange $ends 0 4] {
        report_checks -path_delay $delay -to [get_property $end endpoint] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $paths_report
    }
}

# Arrival of each clock at its registers
# Skew takes the late arrival at each clock pin, with the late derate on the
# whole path, so it carries no early-late pessimism and needs no
# reconvergence credit. The spread from the earliest early arrival to the
# latest late one, as report_clock_latency gives it, is printed beside it.
# Insertion delay is the tree's own delay, midway between the early and the
# late arrival, so that the derates, which are timing margins, stay out of
# it. The latest late arrival is printed beside it.
# SRAM clock pins, clock gates and the dividers are no registers of the tree,
# and are left out.
set arrivals {}
set sinks {}
set clock_pins {}
set earliest {}
set nominal {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
    if {$falling > 0} {
        error "flat: $falling registers take the falling edge of $name, which is not measured"
    }
    set head "($name ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set cell_name [get_full_name $cell]
        if {[get_property $cell ref_name] in $sram_masters || [string match $divider_registers $cell_name]} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "flat: no arrival of $name at [get_full_name $pin]"
        }
        dict set arrivals $name [get_full_name $pin] [expr {$late - $rise}]
        dict set nominal $name [get_full_name $pin] [expr {($early + $late) / 2 - $rise}]
        if {![dict exists $earliest $name] || $early - $rise < [dict get $earliest $name]} {
            dict set earliest $name [expr {$early - $rise}]
        }
        dict set clock_pins $cell_name [get_full_name $pin]
        dict lappend sinks $name $pin
    }
}

# Insertion and skew of each clock over the whole block
# The limits name the functional clocks, so scan_clk is reported only.
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $arrivals $name]} {
        note "insertion $name no registers"
        if {[dict exists $insertion_limits $name]} {
            lappend failures insertion
        }
        continue
    }
    set sorted [lsort -real -stride 2 -index 1 [dict get $arrivals $name]]
    lassign [lrange $sorted 0 1] first_pin first
    lassign [lrange $sorted end-1 end] last_pin last
    set skew [expr {$last - $first}]
    set spread [expr {$last - [dict get $earliest $name]}]
    set count [dict size [dict get $arrivals $name]]
    set delays [lsort -real [dict values [dict get $nominal $name]]]
    set shortest [lindex $delays 0]
    set longest [lindex $delays end]
    if {![dict exists $insertion_limits $name]} {
        note [format "insertion %s min %.1f max %.1f late %.1f registers %d" $name $shortest $longest $last $count]
        note [format "skew %s %.1f spread %.1f" $name $skew $spread]
    } else {
        set cap [dict get $insertion_limits $name]
        set verdict [expr {$longest <= $cap ? "pass" : "fail"}]
        note [format "insertion %s min %.1f max %.1f late %.1f registers %d limit %s %s" $name $shortest $longest \
            $last $count $cap $verdict]
        if {$verdict eq "fail"} {
            lappend failures insertion
        }
        set verdict [expr {$skew <= $skew_limit ? "pass" : "fail"}]
        note [format "skew %s %.1f spread %.1f limit %s %s" $name $skew $spread $skew_limit $verdict]
        if {$verdict eq "fail"} {
            lappend failures skew
        }
    }
    puts "flat: $name earliest $first_pin"
    puts "flat: $name latest $last_pin"

    # Mean nominal arrival at the partitions' registers and at the top's own
    # The top's port budgets count from its own registers, the partitions'
    # from theirs, so the two means must agree.
    set partition_delays {}
    set top_delays {}
    dict for {pin delay} [dict get $nominal $name] {
        if {[string match u_${partition}*/* $pin]} {
            lappend partition_delays $delay
        } else {
            lappend top_delays $delay
        }
    }
    if {[llength $partition_delays] > 0 && [llength $top_delays] > 0} {
        set partition_mean [expr {[tcl::mathop::+ {*}$partition_delays] / [llength $partition_delays]}]
        set top_mean [expr {[tcl::mathop::+ {*}$top_delays] / [llength $top_delays]}]
        note [format "mean %s partitions %.1f top %.1f difference %.1f" $name $partition_mean $top_mean \
            [expr {$top_mean - $partition_mean}]]
    }

    # Mean nominal arrival at the partitions' clock pins
    set head "($name ^) r "
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set pin_delays {}
    foreach pin [get_pins -quiet u_${partition}*/$name] {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            lappend pin_delays [expr {($early + $late) / 2 - $rise}]
        }
    }
    if {[llength $pin_delays] > 0} {
        note [format "pins %s mean %.1f min %.1f max %.1f" $name \
            [expr {[tcl::mathop::+ {*}$pin_delays] / [llength $pin_delays]}] \
            [tcl::mathfunc::min {*}$pin_delays] [tcl::mathfunc::max {*}$pin_delays]]
    }
}

# Ratio-path register pairs
# Scan shift has one clock, so the pairs exist in the functional mode only.
# Each pair is a register of one clock with a path to a register of the
# other, and its skew is the capture arrival less the launch arrival.
# Every distinct path to an endpoint is listed, so an endpoint that reaches
# the path limit may have launching registers left out.
set ratio_clocks {clk_dfi clk_par}
set path_limit 1000
if {$mode eq "func"} {
    set pairs {}
    foreach {launch capture} [concat $ratio_clocks [lreverse $ratio_clocks]] {
        if {![dict exists $sinks $launch] || ![dict exists $sinks $capture]} {
            error "flat: $launch or $capture has no registers"
        }
        set per_endpoint {}
        foreach end [find_timing_paths -from [dict get $sinks $launch] -to [get_clocks $capture] -path_delay max \
                -group_path_count 100000000 -endpoint_path_count $path_limit -unique_paths_to_endpoint -slack_max 1e9] {
            set endpoint [get_full_name [get_property $end endpoint]]
            dict incr per_endpoint $endpoint
            set clock_pin [get_property $end endpoint_clock_pin]
            if {$clock_pin eq ""} {
                continue
            }
            set capture_pin [get_full_name $clock_pin]
            if {![dict exists $arrivals $capture $capture_pin]} {
                continue
            }
            set launch_pin [dict get $clock_pins [get_full_name [[get_property $end startpoint] instance]]]
            dict set pairs "$launch_pin $capture_pin" \
                [expr {[dict get $arrivals $capture $capture_pin] - [dict get $arrivals $launch $launch_pin]}]
        }
        dict for {endpoint count} $per_endpoint {
            if {$count >= $path_limit} {
                error "flat: $endpoint has $path_limit or more paths from $launch, so its pairs are incomplete"
            }
        }
    }
    if {[dict size $pairs] == 0} {
        error "flat: no ratio-path register pairs found"
    }
    set ranked [lsort -real -decreasing -index 0 [lmap {key skew} $pairs { list [expr {abs($skew)}] $skew {*}$key }]]
    set file [open $flat_dir/$run.ratio.txt w]
    foreach entry $ranked {
        puts $file [format "%.1f %s %s" {*}[lrange $entry 1 end]]
    }
    close $file
    lassign [lindex $ranked 0] size skew launch_pin capture_pin
    set verdict [expr {$size <= $ratio_limit ? "pass" : "fail"}]
    note [format "ratio %s pairs %d worst %.1f limit %s %s" [join $ratio_clocks -] [dict size $pairs] $skew \
        $ratio_limit $verdict]
    puts "flat: worst pair from $launch_pin to $capture_pin"
    if {$verdict eq "fail"} {
        lappend failures ratio
    }
}

# Result
if {[llength $failures] > 0} {
    note "result fail [lsort -unique $failures]"
    close $summary
    exit 1
}
note "result pass"
close $summary

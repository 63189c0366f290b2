# Timing view check

source [file dirname [info script]]/settings.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set view_dir $build_dir/views
if {[info exists ::env(VIEW_LIB)]} {
    set view_lib $::env(VIEW_LIB)
} else {
    set view_lib $view_dir/${design}_$corner.lib
}
set_thread_count $layout_threads

# An arc passes within 3 ps or 2% of the routed database's own figure,
# whichever is larger. The ports have no driver and the clock ports no slew,
# as in the session that wrote the model, so each arc is read at zero
# transition. An output's tables count the port's own wire, which the model
# gives as the pin's capacitance and the timer adds to the load on the port,
# so they are read at the constraints' output load plus that capacitance.
set tolerance_ps 3.0
set tolerance_share 0.02
set output_load 4.0
set samples_per_group 2
if {[info exists ::env(VIEW_SAMPLES)]} {
    set samples_per_group $::env(VIEW_SAMPLES)
}

set failures 0
set compared 0

proc fail {text} {
    puts "view_check: FAIL $text"
    incr ::failures
}

# Read the model's tables
# Each arc is kept as {related type early table}, with a table as
# {variables indices values} for the rise and the fall.
proc read_model {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
        return {}
    }
    set file [open $path]
    set templates {}
    set arcs {}
    set pin ""
    set pin_capacitance 0.0
    set group ""
    set template ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
            dict set templates $template {variables {} indices {}}
        } elseif {$template ne "" && [regexp {^\s*(variable_\d)\s*:\s*(\w+)} $line -> key value]} {
            dict with templates $template { lappend variables $value }
        } elseif {$template ne "" && [regexp {^\s*index_\d\("([^"]*)"\)} $line -> values]} {
            dict with templates $template { lappend indices [split $values ,] }
        } elseif {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
            set template ""
            set pin_capacitance 0.0
        } elseif {[regexp {^\s*capacitance\s*:\s*([-\d.eE+]+)} $line -> value]} {
            set pin_capacitance $value
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set template ""
            set arc [dict create related "" type "" early 0 rise {} fall {} capacitance $pin_capacitance]
            set group timing
        } elseif {$group eq "timing" && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> value]} {
            dict set arc related $value
        } elseif {$group eq "timing" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> value]} {
            dict set arc type $value
        } elseif {$group eq "timing" && [regexp {^\s*sdf_cond} $line]} {
            dict set arc early 1
        } elseif {$group eq "timing" && [regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\S+)\)} $line -> kind name]} {
            set table_kind [expr {[string match rise* $kind] || $kind eq "cell_rise" ? "rise" : "fall"}]
            set table_template $name
            set table_indices {}
            set rows {}
            set in_values 0
            while {[gets $file line] >= 0} {
                if {[regexp {^\s*index_\d\("([^"]*)"\)} $line -> values]} {
                    lappend table_indices [split $values ,]
                } elseif {[regexp {values\(} $line] || $in_values} {
                    set in_values 1
                    foreach row [regexp -all -inline {"[^"]*"} $line] {
                        lappend rows [split [string trim $row \"] ,]
                    }
                    if {[regexp {\);} $line]} {
                        break
                    }
                }
            }
            set variables {}
            if {[dict exists $templates $table_template]} {
                set variables [dict get $templates $table_template variables]
                if {$table_indices eq ""} {
                    set table_indices [dict get $templates $table_template indices]
                }
            }
            dict set arc $table_kind [list $variables $table_indices $rows]
        } elseif {$group eq "timing" && [regexp {^\s*\}\s*$} $line]
                && [dict get $arc type] ne "" && [dict get $arc rise] ne "" && [dict get $arc fall] ne ""} {
            dict lappend arcs $pin $arc
            set group ""
        }
    }
    close $file
    return $arcs
}

# Value of a table at zero transition and the given load
proc table_value {table {load 0.0}} {
    lassign $table variables indices rows
    if {$variables eq ""} {
        return [lindex $rows 0 0]
    }
    set point {}
    foreach variable $variables index $indices {
        set at [expr {$variable eq "total_output_net_capacitance" ? $load : 0.0}]
        set low 0
        while {$low < [llength $index] - 2 && [lindex $index $low+1] < $at} {
            incr low
        }
        if {[llength $index] == 1} {
            lappend point [list 0 0 0.0]
        } else {
            set x0 [lindex $index $low]
            set x1 [lindex $index $low+1]
            lappend point [list $low [expr {$low + 1}] [expr {($at - $x0) / ($x1 - $x0)}]]
        }
    }
    if {[llength $point] == 1} {
        lassign [lindex $point 0] i0 i1 w
        set row [lindex $rows 0]
        return [expr {(1 - $w) * [lindex $row $i0] + $w * [lindex $row $i1]}]
    }
    lassign [lindex $point 0] i0 i1 wi
    lassign [lindex $point 1] j0 j1 wj
    set value 0.0
    foreach i [list $i0 $i1] fi [list [expr {1 - $wi}] $wi] {
        foreach j [list $j0 $j1] fj [list [expr {1 - $wj}] $wj] {
            if {$fi * $fj != 0} {
                set value [expr {$value + $fi * $fj * [lindex $rows $i $j]}]
            }
        }
    }
    return $value
}

# Figures of the worst path of one report
# Returns {launch capture arrival required launch_latency capture_latency
# uncertainty port_time}: edge times, the clocks' source latency at launch and
# capture, and the time at which the data leaves the named port.
proc path_figures {args} {
    set port [lindex $args end]
    set options [lrange $args 0 end-1]
    with_output_to_variable text [list report_checks {*}$options -format full_clock_expanded -digits 4]
    set edges [regexp -all -inline -line {^\s*\S+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
    if {[llength $edges] < 2} {
        return {}
    }
    set figures [list [lindex $edges 1]]
    if {[llength $edges] >= 4} {
        lappend figures [lindex $edges 3]
    } else {
        lappend figures ""
    }
    foreach label {{data arrival time} {data required time}} {
        if {[regexp -line "^\\s*(-?\[\\d.\]+)\\s+$label" $text -> value]} {
            lappend figures $value
        } else {
            lappend figures ""
        }
    }
    set arrival_at [string first "data arrival time" $text]
    set launch_latency 0.0
    set capture_latency 0.0
    foreach {match value} [regexp -all -inline -indices -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock source latency} $text] {
        set latency [string range $text {*}$value]
        if {[lindex $match 0] < $arrival_at} {
            set launch_latency $latency
        } else {
            set capture_latency $latency
        }
    }
    lappend figures $launch_latency $capture_latency
    set uncertainty 0.0
    if {[regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $text -> value]} {
        set uncertainty [expr {abs($value)}]
    }
    lappend figures $uncertainty
    set port_time ""
    set name [string map [list {[} {\[} {]} {\]}] $port]
    regexp -line "^\\s*-?\[\\d.\]+\\s+(-?\[\\d.\]+)\\s+\[v^\]\\s+$name \\(in\\)" $text -> port_time
    lappend figures $port_time
    return $figures
}

proc compare {what model measured} {
    incr ::compared
    set allowed [expr {max($::tolerance_ps, $::tolerance_share * abs($measured))}]
    set error [expr {$model - $measured}]
    set line [format "%-52s model %8.1f  routed %8.1f  error %6.1f ps" $what $model $measured $error]
    if {abs($error) > $allowed} {
        fail $line
    } else {
        puts "view_check: $line"
    }
}

# Load the level as the views were written, on its own parasitics
foreach lib [concat [cell_libs $corner] [design_libs $design $corner]] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
set abstract_view 1
read_scenes $design [list func $corner]

# The constraints by mode are written from the slow session, so that session
# also times both modes with them beside the project's own
set modes {}
if {$corner eq "slow"} {
    set modes {func shift}
    read_scenes $design [list shift $corner]
    foreach mode $modes {
        set sdc $view_dir/${design}_$mode.sdc
        if {![file readable $sdc]} {
            fail "cannot read $sdc"
            continue
        }
        read_sdc -mode view_$mode $sdc
        define_scene view_$mode -mode view_$mode -liberty [concat [cell_libs $corner] [design_libs $design $corner]]
    }
}
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef
set scene func_$corner

# The SRAMs have a typical view only, so arcs through them are estimates
# away from the typical corner
if {$design ne $partition && $corner ne "typical"} {
    puts "view_check: note: arcs through the SRAMs rest on their typical view and are estimates at the $corner corner"
}

set arcs [read_model $view_lib]
puts "view_check: $design at the $corner corner, [dict size $arcs] pins with arcs in $view_lib"

# Pick a few ports of each interface
# Ports are grouped by the name ahead of their first underscore, and the
# first and last of each group and direction are taken, or every port where
# VIEW_SAMPLES is 0.
set groups {}
foreach port [lsort -dictionary [dict keys $arcs]] {
    set types [lsort -unique [lmap arc [dict get $arcs $port] { dict get $arc type }]]
    if {[lsearch -glob $types setup_*] >= 0} {
        set kind input
    } elseif {[lsearch -glob $types *_edge] >= 0} {
        set kind output
    } else {
        continue
    }
    regexp {^([^_\[]+)} $port -> prefix
    dict lappend groups [list $prefix $kind] $port
}
set samples {}
dict for {key ports} $groups {
    if {$samples_per_group == 0} {
        set picked $ports
    } else {
        set picked [lrange [lsort -unique [list [lindex $ports 0] [lindex $ports end]]] 0 [expr {$samples_per_group - 1}]]
    }
    foreach port $picked {
        lappend samples [lindex $key 1] $port
    }
}

# Compare each sampled arc with the routed database's worst path
# Setup is the data path less the capture clock's latency, plus the setup
# time, and hold the reverse. Both leave out the clock uncertainty and the
# source latency, which stands for the top's divider, as the model does.
# Where a port has arcs to more than one clock pin, each is compared with
# the paths of its own clock.
proc clock_filter {port related direction} {
    set relations [lsort -unique [lmap arc [dict get $::arcs $port] { dict get $arc related }]]
    if {[llength $relations] > 1 && [llength [get_clocks -quiet $related]] == 1} {
        return [list $direction [get_clocks $related]]
    }
    return {}
}

foreach {kind port} $samples {
    if {$kind ne "input"} {
        continue
    }
    foreach arc [dict get $arcs $port] {
        set type [dict get $arc type]
        set related [dict get $arc related]
        set filter [clock_filter $port $related -to]
        foreach transition {rise fall} {
            set model [table_value [dict get $arc $transition]]
            switch -glob -- $type {
                setup_* { set side max }
                hold_* { set side min }
                default { continue }
            }
            set figures [path_figures -scene $scene -path_delay $side -${transition}_from [get_ports $port] {*}$filter $port]
            if {$figures eq "" || [lindex $figures end] eq ""} {
                fail "$port: no $type path"
                continue
            }
            lassign $figures launch capture arrival required launch_latency capture_latency uncertainty port_time
            set data [expr {$arrival - $port_time}]
            set clock [expr {$required - $capture - $capture_latency}]
            if {$side eq "max"} {
                set measured [expr {$data - $clock - $uncertainty}]
            } else {
                set measured [expr {$clock - $uncertainty - $data}]
            }
            compare "$port $type $transition ($related)" $model $measured
        }
    }
}

# Compare the worst slack of each path group under both sets of constraints
proc group_slacks {scene side} {
    with_output_to_variable text [list report_checks -scene $scene -path_delay $side -digits 4]
    set slacks {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^Path Group: (\S+)} $line -> group]} {
            continue
        }
        if {$group ne "" && [regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
            dict set slacks $group $slack
            set group ""
        }
    }
    return $slacks
}

foreach mode $modes {
    if {"view_$mode" ni [lmap known [sta::scenes] { $known name }]} {
        continue
    }
    foreach side {max min} {
        set project [group_slacks ${mode}_$corner $side]
        set view [group_slacks view_$mode $side]
        if {[lsort [dict keys $project]] ne [lsort [dict keys $view]]} {
            fail "$mode $side: path groups [dict keys $view] under the view's constraints, [dict keys $project] under the project's"
            continue
        }
        dict for {group slack} $project {
            incr compared
            set line [format "%-52s view %8.1f  project %8.1f ps" "$mode $side slack of $group" [dict get $view $group] $slack]
            if {abs([dict get $view $group] - $slack) > 0.1} {
                fail $line
            } else {
                puts "view_check: $line"
            }
        }
    }
}

# Clock-to-output arcs carry no derate, which the top applies to them as to
# any cell, so they are compared with the underated arrival at the port from
# the clock's edge: the late one with the plain group and the early one with
# the group that has an sdf_cond.
set_mode $scene
unset_timing_derate
foreach {kind port} $samples {
    if {$kind ne "output"} {
        continue
    }
    foreach arc [dict get $arcs $port] {
        set type [dict get $arc type]
        if {![string match *_edge $type]} {
            continue
        }
        set related [dict get $arc related]
        set filter [clock_filter $port $related -from]
        set side [expr {[dict get $arc early] ? "min" : "max"}]
        set load [expr {$output_load + [dict get $arc capacitance]}]
        foreach transition {rise fall} {
            set model [table_value [dict get $arc $transition] $load]
            set figures [path_figures -scene $scene -path_delay $side {*}$filter -${transition}_to [get_ports $port] $port]
            if {$figures eq ""} {
                fail "$port: no $side path from $related"
                continue
            }
            lassign $figures launch capture arrival required launch_latency
            set measured [expr {$arrival - $launch - $launch_latency}]
            compare "$port $type [expr {$side eq "min" ? "early " : ""}]$transition ($related)" $model $measured
        }
    }
}

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

# A model without arcs, or a sample without a single comparison, fails
if {$compared == 0} {
    fail "no arc of $view_lib was compared"
}
puts [format "view_check: %s %s: %d arcs compared, %d outside %.0f ps or %.0f%%" $design $corner \
    $compared $failures $tolerance_ps [expr {100 * $tolerance_share}]]
if {$failures > 0} {
    puts "view_check: FAIL"
    exit 1
}
puts "view_check: PASS"

# Repairs on the routed design

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set design $::env(DESIGN)
source [file dirname [info script]]/closure_$design.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

read_libraries $design
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_scenes $design $timing_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal [dict get $signal_layers $design] -clock [dict get $clock_layers $design]
set_global_routing_layer_adjustment [dict get $signal_layers $design] $routing_adjustment
# Less room kept on some upper layers, where the level's closure says so
if {[info exists upper_routing_adjustment]} {
    foreach {layers adjustment} $upper_routing_adjustment {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}
set reports $build_dir/reports
file mkdir $reports

# Extract the routed wires for the timer
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $spef
    read_spef $spef
}

# Endpoints under the hold margin in any scene, with their worst slack
proc hold_shortfalls {margin} {
    set ends {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set_mode $scene
        foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin] {
            set slack [get_property $end slack]
            if {$slack >= $margin} {
                continue
            }
            set name [get_full_name [get_property $end endpoint]]
            if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
                dict set ends $name $slack
            }
        }
    }
    set_mode [lindex [lmap scene [sta::scenes] { $scene name }] 0]
    return $ends
}

# Count the violations of each class in all scenes
# Hold counts the endpoints under the routed hold margin, not only those
# that miss: the partition's flow read 0.0 ps where sign-off found -1.3 ps
# on three host inputs at FF (first sign-off of run R10).
proc violations {} {
    free_ports
    set slew [sta::max_slew_violation_count]
    hold_ports
    return [dict create \
        slew $slew \
        cap [sta::max_capacitance_violation_count] \
        setup [sta::endpoint_violation_count max] \
        hold [dict size [hold_shortfalls $::routed_hold_margin]]]
}

# Lift and restore the case analysis of the level's test-mode ports
if {![info exists eco_free_ports]} {
    set eco_free_ports {}
}

proc free_ports {} {
    if {![llength $::eco_free_ports]} {
        return
    }
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set_mode $scene
        unset_case_analysis [get_ports $::eco_free_ports]
    }
    set_mode [lindex [lmap scene [sta::scenes] { $scene name }] 0]
}

proc hold_ports {} {
    if {[llength $::eco_free_ports]} {
        read_scenes $::design $::timing_scenes
    }
}

proc report_violations {when counts} {
    puts [format "eco: %s: slew %d cap %d setup %d (worst %.1f ps) hold under margin %d (worst %.1f ps)" $when \
        [dict get $counts slew] [dict get $counts cap] \
        [dict get $counts setup] [sta::worst_slack -max] \
        [dict get $counts hold] [sta::worst_slack -min]]
}

proc total {counts} {
    return [tcl::mathop::+ {*}[dict values $counts]]
}

# Pad each hold miss at its endpoint
# repair_timing -hold on the routed top added 5,200 buffers for 28
# endpoints at most 1.8 ps short (run R9), so each missing endpoint gets a
# delay buffer of its own instead, where its setup slack allows it.
# The pad is the fastest of these that meets the margin: the regular
# threshold's pad (33 ps at SS) closed a 9 ps miss at FF on two host inputs
# of the top, and flat timing then missed setup by 2.4 ps on them (run R11's
# first build).
set hold_pad_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set hold_pad_setup 40

# Worst slack of a pin or port over all scenes, setup (max) or hold (min)
proc pin_slack {name kind} {
    set port [expr {[string first / $name] < 0}]
    set worst ""
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set_mode $scene
        set pin [expr {$port ? [get_ports $name] : [get_pins $name]}]
        set slack [get_property $pin slack_$kind]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    set_mode [lindex [lmap scene [sta::scenes] { $scene name }] 0]
    return $worst
}

# Same cell on the next slower threshold, or nothing
proc slower_master {name} {
    foreach {from to} {_75t_SL _75t_L _75t_L _75t_R} {
        if {[string match *$from $name]} {
            set slower [string range $name 0 end-[string length $from]]$to
            if {[get_lib_cells -quiet */$slower] ne ""} {
                return $slower
            }
        }
    }
    return ""
}

# Slow the endpoint's driver by its threshold, step by step, while hold
# gains and setup stays met. The cell keeps its footprint and pins, so
# nothing moves and no wire changes.
proc slow_driver {name margin} {
    set port [expr {[string first / $name] < 0}]
    set pin [expr {$port ? [get_ports $name] : [get_pins $name]}]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return 0
    }
    set driver [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
    set swapped 0
    while {[set slower [slower_master [get_property [get_cells $driver] ref_name]]] ne ""} {
        set before [get_property [get_cells $driver] ref_name]
        set hold_before [pin_slack $name min]
        replace_cell $driver $slower
        set hold_after [pin_slack $name min]
        set setup_after [pin_slack $name max]
        if {$hold_after <= $hold_before || $setup_after < $::setup_margin} {
            replace_cell $driver $before
            break
        }
        set swapped 1
        if {$hold_after >= $margin} {
            break
        }
    }
    return $swapped
}

proc repair_hold_pins {margin} {
    set pins [hold_shortfalls $margin]
    set padded 0
    set slowed 0
    set skipped 0
    dict for {name slack} $pins {
        set port [expr {[string first / $name] < 0}]
        set pin [expr {$port ? [get_ports $name] : [get_pins $name]}]
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup < $::hold_pad_setup} {
            # Without room for a pad, a slower threshold of the driver
            if {[slow_driver $name $margin]} {
                incr slowed
            } else {
                incr skipped
            }
            continue
        }

        # An output port is padded between its own buffer and the pin
        set cells $::hold_pad_cells
        if {$port} {
            set pad [insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets -of_objects $pin] -buffer_name hold_pad]
        } else {
            set pad [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -buffer_name hold_pad]
        }
        # Slower pads in turn while the margin is not met
        foreach cell [lrange $cells 1 end] {
            if {[pin_slack $name min] >= $margin} {
                break
            }
            replace_cell [get_full_name $pad] $cell
        }
        incr padded
    }
    puts "eco: [dict size $pins] hold misses, $padded padded at their pins, $slowed drivers slowed, $skipped left for lack of setup slack"
}

# Note the master and place of every cell
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Route in detail, and fail on any violation left
# A pin of an untouched net can lose its access (DRT-1231) once its
# neighbours change. The wires of that pin's net are destroyed and the route
# is run again.
proc route_touched {round} {
    set block [ord::get_db_block]
    for {set try 1} {1} {incr try} {
        set log ""
        if {![catch {tee -variable log [list detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1]} message]} {
            break
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {$message ne "DRT-1231" || $pins eq "" || $try == 3} {
            error "eco: round $round: detailed_route stopped with $message"
        }
        set nets {}
        foreach {match pin} $pins {
            set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
            set net [[$inst findITerm [string range $pin [string last / $pin]+1 end]] getNet]
            lappend nets $net
            puts "eco: round $round: no access to $pin, routing [$net getName] again"
        }
        destroy_wires $nets
    }
    set drc [detailed_route_num_drvs]
    puts "eco: round $round: router violations $drc"
    if {$drc > 0} {
        error "eco: round $round: $drc router violations left, see $::reports/eco_drc.rpt"
    }
}

# Nets of the slew misses whose routes run far round
# A route that the router took round a congested SRAM group can be three
# times as long as the span of its pins, and no buffer or size on its
# driver meets the slew limit at its far end: run R12's first build left
# five pins over 320 ps on such routes (313 um of wire for 74 um between
# the pins, 441 ps at its load). Routed again on their own, incrementally
# among the finished routes, four such nets took 87 to 109 um and met the
# limit. The nets of the pins still over the limit after the repairs are
# routed again when their wire is longer than detour_ratio times the
# half-perimeter of their pins.
set detour_ratio 1.5

proc detoured_slew_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [$block findITerm $name]
        if {$pin eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || $net in $nets || [$net getWire] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        set xs {}
        set ys {}
        foreach term [$net getITerms] {
            lassign [$term getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set length [expr {double([$wire getLength]) / $dbu}]
        if {$length > $::detour_ratio * $span} {
            puts [format "eco: %s over the slew limit on %s, %.1f um of wire for a span of %.1f um" $name \
                [$net getName] $length $span]
            lappend nets $net
        }
    }
    return $nets
}

# Repair in rounds on the extracted wires
# Only new and resized cells are legalized: every other cell is locked
# around detailed_placement, so the routes of untouched nets stay valid.
set eco_rounds 3
extract_wires $build_dir/eco.spef

# Read the constraints again on the extracted clock wires, since the port
# budgets follow the clock arrivals
read_scenes $design $timing_scenes

# Trim the clock pads on the extracted wires, where the level has them
set clock_script [file dirname [info script]]/eco_clocks_$design.tcl
if {[file exists $clock_script]} {
    source $clock_script
    read_scenes $design $timing_scenes
}

set counts [violations]
report_violations "before round 1" $counts
if {[total $counts] == 0} {
    puts "eco: nothing to repair"
}
for {set round 1} {$round <= $eco_rounds && [total $counts] > 0} {incr round} {
    remove_fillers
    set cells_before [cell_states]

    # Repair limits, setup and hold on the extracted wires
    if {$eco_repair_design} {
        free_ports
        repair_design
        hold_ports
    }
    repair_timing -setup -setup_margin $setup_margin
    repair_hold_pins $routed_hold_margin
    free_ports
    set detoured [detoured_slew_nets]
    hold_ports

    # Legalize the changed cells only
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
                && [dict get $cells_before $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Count the changes
    set cells_after [cell_states]
    set added 0
    set resized 0
    set moved 0
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            incr added
        } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
            incr resized
        } elseif {[dict get $cells_before $name] ne $state} {
            incr moved
        }
    }
    set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]

    # Route the changed nets again
    # The incremental global route hands the router only the nets that the
    # repairs changed. Destroying their whole wires first made the top's
    # detailed route crawl.
    puts "eco: round $round: cells added $added, removed $removed, resized $resized, moved $moved, nets routed again [llength $detoured]"
    global_route -start_incremental
    destroy_wires $detoured
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    route_touched $round

    # Fill and extract
    filler_placement $filler_cells
    check_placement -verbose
    global_connect
    extract_wires $build_dir/eco.spef
    set after [violations]
    report_violations "after round $round" $after
    # Stop once a round leaves as many violations as it found, since further
    # rounds on the partition traded hold at its ports for setup
    set fixed [expr {[total $after] < [total $counts]}]
    set limits_fixed [expr {[dict get $after slew] < [dict get $counts slew] || [dict get $after cap] < [dict get $counts cap]}]
    set counts $after
    if {!$fixed} {
        puts "eco: round $round fixed nothing, stopping"
        break
    }

    # Stop once timing is met and the limits no longer improve
    # A further round on the top added 10,300 hold buffers with no hold
    # endpoint short, while the slew misses on wires over the SRAMs stayed.
    if {[dict get $counts setup] == 0 && [dict get $counts hold] == 0 && !$limits_fixed} {
        puts "eco: round $round met timing and left the limits as they were, stopping"
        break
    }
}

# Read the constraints again for the resized registers
read_scenes $design $timing_scenes

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

# Save before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Time the extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage eco $reports $design
report_clock_tree eco $reports
puts "eco: done"

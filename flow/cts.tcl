# Clock tree

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

read_libraries $design
read_db $build_dir/place.odb
read_scenes $design {func slow}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [dict get $signal_layers $design] -clock [dict get $clock_layers $design]

# Price clock wires as M5
# The platform's clock estimate (51 ohm/um) is far above the M4 to M6
# wires that the tree is routed on, and builds a tree too deep.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set db_block [ord::get_db_block]

# Input net of the leaf buffer nearest to a pin, among those under a root
# net that drive registers. Inverters of the tree are passed through, but
# only a buffer is taken, so that the pin sees the registers' polarity.
proc leaf_input_net {root pin} {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    set nets [list $root]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach input [$net getITerms] {
            set cell [$input getInst]
            set master [$cell getMaster]
            if {![$input isInputSignal] || ![$master isCore] || [$master isSequential]} {
                continue
            }
            set output_net ""
            foreach term [$cell getITerms] {
                if {[$term isOutputSignal]} {
                    set output_net [$term getNet]
                }
            }
            if {$output_net eq "" || $output_net eq "NULL"} {
                continue
            }
            lappend nets $output_net
            set registers 0
            foreach load [$output_net getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                    incr registers
                }
            }
            if {$registers == 0 || ![string match BUF* [$master getName]]} {
                continue
            }
            lassign [$input getAvgXY] found buffer_x buffer_y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer with registers under [$root getName]"
    }
    return $best
}

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them. They go back onto the register tree
# once it is built.
set sram_clocks {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set pin [$inst findITerm clk]
        dict set sram_clocks $inst [$pin getNet]
        $pin disconnect
    }
}

# Build the partition's trees from its clock ports
if {$design eq $partition} {
    clock_tree_synthesis -max_skew $clock_tree_skew -apply_ndr none
}

# Build the top's trees from the clock generator
# Each clock gets a tree of its own from the net that leaves its
# multiplexer, so that clk_dfi is not balanced through the dividers into
# the divided clocks. The clk_dfi tree is the trunk to the partitions. The
# divider registers come off it and are clocked from its root, so that
# clk_par and clk_reg start one divider delay after clk_dfi.
if {$design eq $block} {
    set sample [$db_block findInst u_${partition}0]
    set roots [dict create \
        clk_dfi [[$sample findITerm clk_dfi] getNet] \
        clk_par [[$sample findITerm clk_par] getNet] \
        clk_reg [[$db_block findITerm [get_full_name [lindex [all_registers -clock clk_reg -clock_pins] 0]]] getNet]]
    set dividers {}
    foreach inst [$db_block getInsts] {
        if {[string match $divider_registers [$inst getName]]} {
            set pin [$inst findITerm CLK]
            lappend dividers $pin
            $pin disconnect
        }
    }

    # Give the clock generator the fastest cells
    # The multiplexers, the divider registers and the inverters and buffers
    # behind them lie on every clock's insertion delay, ahead of the trees.
    set generator [lmap pin $dividers { $pin getInst }]
    dict for {clock root} $roots {
        lappend generator [[$root getFirstOutput] getInst]
    }
    foreach buffer $clock_buffers {
        set inst [$db_block findInst $buffer]
        lappend generator $inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    foreach inst $generator {
        set master [[$inst getMaster] getName]
        regsub {_(R|L|SL)$} $master _SL fast
        if {$fast ne $master} {
            replace_cell [$inst getName] $fast
        }
    }
    puts "cts: [llength $generator] clock generator cells on the fastest threshold"
    clock_tree_synthesis -clk_nets [lmap net [dict values $roots] { $net getName }] \
        -max_skew $clock_tree_skew -apply_ndr none -no_timing
    foreach pin $dividers {
        $pin connect [dict get $roots clk_dfi]
    }
    puts "cts: [llength $dividers] divider registers on the clk_dfi root"
}

# Hang each SRAM on the register tree
# Its clock pin gets a buffer of its own beside the nearest leaf buffer of
# its clock, so that it is clocked a little before the registers, which saves
# hold buffers on its inputs, and its large pin does not load the branch.
dict for {inst root} $sram_clocks {
    set pin [$inst findITerm clk]
    set net [leaf_input_net $root $pin]
    $pin connect $net
    insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins [$inst getName]/clk] -buffer_name sram_clock
    puts "cts: [$inst getName] clock beside the leaves on [$net getName]"
}

set ::clock_tree_built 1

# Even out the partition's two clocks
# The tree builder times clk_par against the latest clk_dfi register, while
# the port budgets take both clocks at their mean arrivals. A buffer at the
# root of the earlier clock is added until the means lie within the
# tolerance.
if {$design eq $partition} {
    read_scenes $design {func slow}
    estimate_parasitics -placement
    for {set step 0} {$step < 8} {incr step} {
        set gap [expr {[mean_clock_arrival clk_par func_slow] - [mean_clock_arrival clk_dfi func_slow]}]
        puts [format "cts: clk_par arrives %.1f ps after clk_dfi" $gap]
        if {abs($gap) <= $clock_balance} {
            break
        }
        set early [expr {$gap > 0 ? "clk_dfi" : "clk_par"}]
        insert_buffer -buffer_cell $clock_delay_cell -net $early -buffer_name ${early}_balance
        estimate_parasitics -placement
    }
}

# Even out the top's clocks
# The tree builder balances each clock's top registers against the
# partitions' registers behind their own trees. Buffers at the root of the
# earliest clock then bring the three means of the top registers within the
# tolerance. On the clk_dfi root the buffer drives the trunk alone, so the
# dividers keep their place.
if {$design eq $block} {
    read_scenes $design {func slow}
    estimate_parasitics -placement
    for {set step 0} {$step < 16} {incr step} {
        set means {}
        dict for {clock root} $roots {
            dict set means $clock [mean_clock_arrival $clock func_slow]
        }
        puts "cts: mean arrivals $means"
        set order [lsort -real -stride 2 -index 1 $means]
        lassign $order early early_time
        if {[lindex $order end] - $early_time <= $clock_balance} {
            break
        }
        set loads {}
        foreach pin [[dict get $roots $early] getITerms] {
            if {[$pin isInputSignal] && $pin ni $dividers} {
                lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
            }
        }
        insert_buffer -buffer_cell $clock_delay_cell -load_pins $loads -buffer_name ${early}_balance
        estimate_parasitics -placement
    }
}

# Time the built tree
read_scenes $design $timing_scenes
estimate_parasitics -placement
report_clock_tree cts_built $build_dir/reports

# Repair setup, then hold in every scene
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Read the constraints again, since the repairs may have resized the
# registers that the port budgets refer to
read_scenes $design $timing_scenes
check_setup -verbose

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

estimate_parasitics -placement
report_stage cts $build_dir/reports $design
report_clock_tree cts $build_dir/reports

write_db $build_dir/cts.odb
puts "cts: done"

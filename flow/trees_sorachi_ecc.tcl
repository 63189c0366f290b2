# Top clock trees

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

# Arrival of a clock's rising edge at a pin, between early and late
proc rise_arrival {iterm scene clock} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    regexp [string cat {\(} $clock { \^\) r ([-0-9.]+):([-0-9.]+)}] $text -> early late
    return [expr {($early + $late) / 2}]
}

# Buffer the clk_dfi port
# The placement stage buffers every port but the clocks, so clk_dfi would
# meet the clock multiplexer directly.
set port [$db_block findBTerm clk_dfi]
set box [$port getBBox]
set dbu [$db_block getDbUnitsPerMicron]
insert_buffer -buffer_cell $trunk_root_cell -net [[$port getNet] getName] -buffer_name clk_dfi_port \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
puts "cts: clk_dfi port buffered"

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them. They go back onto the register tree
# once it is built.
set sram_pins {}
set tree_nets {}
set tree_roots {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set pin [$inst findITerm clk]
        dict set sram_pins $inst [[$pin getNet] getName]
        $pin disconnect
    }
}

# Roots of the three clocks
# Each clock leaves its multiplexer in the clock generator on a root net of
# its own. clk_reg clocks only the register block.
set sample [$db_block findInst u_${partition}0]
set roots [dict create \
    clk_dfi [[$sample findITerm clk_dfi] getNet] \
    clk_par [[$sample findITerm clk_par] getNet] \
    clk_reg [[$db_block findITerm [get_full_name [lindex [all_registers -clock clk_reg -clock_pins] 0]]] getNet]]
set dividers {}
foreach inst [$db_block getInsts] {
    if {[string match $divider_registers [$inst getName]]} {
        lappend dividers [$inst findITerm CLK]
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

# Split each root into a trunk and a core net
# The trunk of clk_dfi and of clk_par reaches the eight partitions' clock
# pins along the south channel, the core net the top's own registers. The
# divider registers stay on the root, ahead of both.
dict for {clock root} $roots {
    set driver [$root getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set location [list [expr {double($x) / [$db_block getDbUnitsPerMicron]}] [expr {double($y) / [$db_block getDbUnitsPerMicron]}]]
    set trunk {}
    set core {}
    foreach pin [$root getITerms] {
        if {![$pin isInputSignal] || $pin in $dividers} {
            continue
        }
        if {[[[$pin getInst] getMaster] getName] eq $partition} {
            lappend trunk $pin
        } else {
            lappend core $pin
        }
    }
    foreach {part pins} [list trunk $trunk core $core] {
        if {[llength $pins] == 0} {
            continue
        }
        insert_buffer -buffer_cell $trunk_root_cell -location $location -buffer_name ${clock}_${part}_root \
            -load_pins [lmap pin $pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
        set net [[lindex $pins 0] getNet]
        dict set tree_nets ${clock}_$part [$net getName]
        dict set tree_roots ${clock}_$part [[$net getFirstOutput] getInst]
    }
    puts "cts: $clock root split into [llength $trunk] partition pins and [llength $core] top sinks"
}
estimate_parasitics -placement

# Build the trunks
# Eight equal partition pins spread over the block's width make the trunk a
# balanced tree of long wires, which the largest buffers drive fastest.
set trunks [list [dict get $tree_nets clk_dfi_trunk] [dict get $tree_nets clk_par_trunk]]
clock_tree_synthesis -clk_nets $trunks -buf_list $trunk_buffer_cells -root_buf $trunk_root_cell \
    -max_skew $clock_tree_skew -apply_ndr none -no_timing

# Build the core trees
set cores [list [dict get $tree_nets clk_dfi_core] [dict get $tree_nets clk_par_core] [dict get $tree_nets clk_reg_core]]
clock_tree_synthesis -clk_nets $cores -buf_list $core_buffer_cells -root_buf $trunk_root_cell \
    -max_skew $clock_tree_skew -apply_ndr none -no_timing

set ::clock_tree_built 1
read_scenes $design {func slow func fast}
estimate_parasitics -placement

# Hang each SRAM on the register tree
# Its clock pin gets a buffer of its own beside the nearest leaf buffer of
# its clock, so that its large pin does not load the branch. The buffer's
# input climbs the tree until the SRAM is clocked a little before the
# registers around it, which saves hold buffers on its inputs. A climb
# stops short of a net where the new load would delay the tree's own
# buffers on it by more than sram_clock_disturbance against the tree as
# built: on a net that spans an SRAM group, an SRAM buffer at the far side
# lengthens the wire to every buffer there. In run R11 eight SRAM buffers
# climbed onto one level-2 net of 362 um. The registers behind its two
# buffers beyond the west group came out 36 ps after the other leaves'
# mean at this stage and 75 ps after it once routed, and they missed the
# ratio limit against the partitions' clk_dfi registers. With the limit
# of run R12, the latest registers behind the top's clk_par leaf buffers
# lie within 18.5 ps of each other at this stage (R11: 50.3 ps, and
# 88.2 ps once routed; SS with the late derate). Thirteen of the sixteen
# SRAMs then stay low on the tree, clocked from 10.4 ps after to 1.1 ps
# before the registers (R11: 28 to 56 ps before them), which costs hold
# buffers on their inputs.
set core_net [$db_block findNet [dict get $tree_nets clk_par_core]]
set tree_inputs {}
set pending_nets [list $core_net]
while {[llength $pending_nets] > 0} {
    set net [lindex $pending_nets 0]
    set pending_nets [lrange $pending_nets 1 end]
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$master isCore] && ![$master isSequential]} {
            dict set tree_inputs $load [rise_arrival $load func_slow clk_par]
            foreach term [[$load getInst] getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend pending_nets [$term getNet]
                }
            }
        }
    }
}

# Largest delay that a net's tree buffers have gained against the tree as
# built
proc tree_disturbance {net} {
    global tree_inputs
    set worst 0.0
    foreach load [$net getITerms] {
        if {[dict exists $tree_inputs $load]} {
            set worst [expr {max($worst, [rise_arrival $load func_slow clk_par] - [dict get $tree_inputs $load])}]
        }
    }
    return $worst
}

dict for {inst root} $sram_pins {
    set pin [$inst findITerm clk]
    $pin connect [leaf_input_net $core_net $pin]
    insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins [$inst getName]/clk] -buffer_name sram_clock
    set input [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
    estimate_parasitics -placement
    set registers [mean_clock_arrival clk_par func_slow]
    while {[$input getNet] ne $core_net} {
        set lead [expr {$registers - [rise_arrival $pin func_slow clk_par]}]
        if {$lead >= $sram_clock_lead} {
            break
        }
        set below [$input getNet]
        set parent [[[$below getFirstOutput] getInst] findITerm A]
        set net [$parent getNet]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set disturbance [tree_disturbance $net]
        if {$disturbance > $sram_clock_disturbance} {
            puts [format "cts: %s clock stays off %s, which it would delay by %.1f ps" [$inst getName] \
                [$net getName] $disturbance]
            $input disconnect
            $input connect $below
            estimate_parasitics -placement
            break
        }
    }
    puts [format "cts: %s clock on %s, %.1f ps ahead of the registers" [$inst getName] [[$input getNet] getName] \
        [expr {$registers - [rise_arrival $pin func_slow clk_par]}]]
}

# Mean arrival of a clock at the partitions' clock pins in a scene
proc partition_pin_arrival {clock scene} {
    global db_block partition partition_count
    set total 0.0
    set times {}
    for {set index 0} {$index < $partition_count} {incr index} {
        set time [rise_arrival [[$db_block findInst u_${partition}$index] findITerm $clock] $scene $clock]
        lappend times [format %.1f $time]
        set total [expr {$total + $time}]
    }
    puts "cts: $clock at the partition pins in $scene $times"
    return [expr {$total / $partition_count}]
}

# Mean register arrival behind a partition's clock pin at a corner
# The partition's views stage measures it on the routed partition.
proc partition_tree_delay {clock corner} {
    global build_root partition
    set path $build_root/$partition/views/${partition}_$corner.arrival
    set file [open $path]
    set text [read $file]
    close $file
    if {![dict exists $text $clock]} {
        error "cts: no $clock in $path"
    }
    return [dict get $text $clock]
}

# Pad the root of a tree with the cell that leaves the least error
# Each candidate is tried and taken out again, since the delay that a pad
# adds depends on the load it takes over. Returns 0 when no pad helps.
proc pad_tree {root error} {
    global clock_pad_cells
    set output [$root findITerm Y]
    set before [apply $error]
    set best ""
    set best_error $before
    foreach cell $clock_pad_cells {
        insert_buffer -buffer_cell $cell -net [[$output getNet] getName] -buffer_name [$root getName]_pad
        update_clock_parasitics
        set after [apply $error]
        set loads [lmap pin [[$output getNet] getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
        set pad [[lindex $loads 0] getInst]
        remove_buffers [$pad getName]
        update_clock_parasitics
        if {$after < $best_error} {
            set best $cell
            set best_error $after
        }
    }
    if {$best eq ""} {
        return 0
    }
    insert_buffer -buffer_cell $best -net [[$output getNet] getName] -buffer_name [$root getName]_pad
    update_clock_parasitics
    puts [format "cts: %s pad after %s, error %.1f to %.1f ps" $best [$root getName] $before $best_error]
    return 1
}

# Route globally before balancing
# The trunks run on M6, whose wires are faster than the placement estimate,
# while the pads are cells. Balanced on placement estimates, the top's own
# registers came out 48 ps after the partitions' at the slow corner once
# routed (run R8). Each change below is routed again incrementally before
# it is timed.
set_global_routing_layer_adjustment [dict get $signal_layers $design] $routing_adjustment
# Less room kept on some upper layers, where the level's closure says so
if {[info exists upper_routing_adjustment]} {
    foreach {layers adjustment} $upper_routing_adjustment {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}
global_route
global_route -start_incremental

# Route the changed nets again and time the global routes
proc update_clock_parasitics {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
update_clock_parasitics

# Line up the partitions' clk_dfi and clk_par registers (DR-9)
# clk_par leaves the clock generator one divider stage after clk_dfi, and the
# partitions' clk_par tree is about as much shorter than their clk_dfi tree.
# Pads on the earlier trunk take up what is left over.
foreach corner {slow fast} {
    foreach clock {clk_dfi clk_par} {
        dict set inner $corner $clock [partition_tree_delay $clock $corner]
    }
}

# Mean arrival of the partitions' registers of a clock in a scene
proc partition_registers {clock corner} {
    global inner
    return [expr {[partition_pin_arrival $clock func_$corner] + [dict get $inner $corner $clock]}]
}

proc partition_gap {} {
    return [expr {[partition_registers clk_par slow] - [partition_registers clk_dfi slow]}]
}
for {set step 0} {$step < 8} {incr step} {
    set gap [partition_gap]
    puts [format "cts: partition registers of clk_par %.1f ps after clk_dfi's" $gap]
    if {abs($gap) <= $clock_balance || ![pad_tree [dict get $tree_roots [expr {$gap > 0 ? "clk_dfi_trunk" : "clk_par_trunk"}]] \
        {{} { expr {abs([partition_gap])} }}]} {
        break
    }
}
foreach corner {slow fast} {
    dict set target $corner [expr {([partition_registers clk_dfi $corner] + [partition_registers clk_par $corner]) / 2}]
    puts [format "cts: partition registers at %.1f ps in func_%s" [dict get $target $corner] $corner]
}

# Nets of the trunk from a partition pin up to the trunk's root, leaf first
proc trunk_path {pin root} {
    set nets {}
    set net [$pin getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        if {[$net getName] eq $root} {
            return $nets
        }
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    error "cts: [$pin getName] is not under $root"
}

# Lateness of the top's registers of a clock against the partitions' in
# each corner
proc core_lateness {clock} {
    global target
    return [list [expr {[mean_clock_arrival $clock func_slow] - [dict get $target slow]}] \
        [expr {[mean_clock_arrival $clock func_fast] - [dict get $target fast]}]]
}

# Pad a core root until its registers meet the partitions' at the slow corner
# Returns the larger lateness of the two corners that is left.
proc pad_core {clock core_root} {
    global clock_balance
    set error [list {} [format {expr {max(abs([lindex [core_lateness %s] 0]), abs([lindex [core_lateness %s] 1]))}} $clock $clock]]
    for {set step 0} {$step < 32} {incr step} {
        lassign [core_lateness $clock] slow fast
        puts [format "cts: %s top registers late by %.1f ps (slow) and %.1f ps (fast)" $clock $slow $fast]
        if {abs($slow) <= $clock_balance || ![pad_tree $core_root $error]} {
            break
        }
    }
    lassign [core_lateness $clock] slow fast
    return [expr {max(abs($slow), abs($fast))}]
}

# Pads on a core root, by name
proc core_pads {core_root} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match [$core_root getName]_pad* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Bring the top's registers to the partitions' registers
# Each core tree hangs on the trunk of its clock, and pads on its root make
# up the rest at the slow corner. Trunk wires weigh more at the fast corner
# than pads do, so the nets early enough at the slow corner are ranked by
# the lateness that they would leave at the fast corner once padded, taking
# a pad at 0.5 of its slow delay there. That ratio came out between 0.40 and
# 0.50 on chains of six to eight pads, so the two best nets are padded in
# turn and the one that leaves the least lateness is kept. In run R14's
# first build a single guess left the top's clk_dfi registers 33 ps before
# the partitions' at the fast corner, and the input budgets that follow
# them cost 8,700 hold buffers on the partitions' DFI and host data pins.
# clk_reg has no trunk and hangs on its root.
set pad_fast_ratio 0.5
set tried_nets 2
foreach clock {clk_dfi clk_par clk_reg} {
    set core_root [dict get $tree_roots ${clock}_core]
    set input [$core_root findITerm A]
    if {[dict exists $tree_roots ${clock}_trunk]} {
        lassign [$core_root getLocation] core_x core_y
        set nearest ""
        for {set index 0} {$index < $partition_count} {incr index} {
            set pin [[$db_block findInst u_${partition}$index] findITerm $clock]
            lassign [$pin getAvgXY] found x y
            set distance [expr {abs($x - $core_x) + abs($y - $core_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $pin
                set nearest_distance $distance
            }
        }
        set trunk_root [dict get $tree_roots ${clock}_trunk]
        set ranked {}
        foreach net [trunk_path $nearest [[[$trunk_root findITerm Y] getNet] getName]] {
            $input disconnect
            $input connect $net
            update_clock_parasitics
            lassign [core_lateness $clock] slow fast
            set padded [expr {$fast - $pad_fast_ratio * min($slow, 0)}]
            puts [format "cts: %s core tree on %s, late by %.1f ps (slow) and %.1f ps (fast, %.1f once padded)" \
                $clock [$net getName] $slow $fast $padded]
            if {$slow <= $clock_balance} {
                lappend ranked [list $net [expr {abs($padded)}]]
            }
        }

        # Pad the best nets in turn and keep the one that leaves the least
        set best ""
        foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$tried_nets - 1}]] {
            set net [lindex $candidate 0]
            $input disconnect
            $input connect $net
            update_clock_parasitics
            set left [pad_core $clock $core_root]
            puts [format "cts: %s core tree on %s leaves %.1f ps once padded" $clock [$net getName] $left]
            if {$best eq "" || $left < $best_left} {
                set best $net
                set best_left $left
            }
            set pads [core_pads $core_root]
            if {[llength $pads]} {
                remove_buffers {*}$pads
            }
            update_clock_parasitics
        }
        $input disconnect
        $input connect $best
        update_clock_parasitics
        puts "cts: $clock core tree on the trunk net [$best getName]"
    }
    pad_core $clock $core_root
}
foreach clock {clk_dfi clk_par} {
    foreach scene {func_slow func_fast} {
        partition_pin_arrival $clock $scene
    }
}

global_route -end_incremental

# Time the built tree in every scene
read_scenes $design $timing_scenes

# Delay scan_clk into the divided trees
# In scan shift the multiplexers put scan_clk straight on the clk_par and
# clk_reg trees, which start one divider delay after the clk_dfi tree in
# mode func. Buffers ahead of those two multiplexers give scan_clk the same
# delay, so that the trees keep their balance while shifting.
set scan_nets [list [[$db_block findBTerm scan_clk] getNet]]
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
    foreach pin [[lindex $scan_nets $index] getITerms] {
        if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
            lappend scan_nets [[[$pin getInst] findITerm Y] getNet]
        }
    }
}
set dfi_mux [[dict get $roots clk_dfi] getFirstOutput]
foreach clock {clk_par clk_reg} {
    set mux_output [[dict get $roots $clock] getFirstOutput]
    set mux [$mux_output getInst]
    set pins {}
    foreach pin [$mux getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] in $scan_nets} {
            lappend pins [get_pins [$mux getName]/[[$pin getMTerm] getName]]
        }
    }
    set divider [expr {[rise_arrival $mux_output func_slow $clock] - [rise_arrival $dfi_mux func_slow clk_dfi]}]
    for {set step 0} {$step < 8} {incr step} {
        set gap [expr {[rise_arrival $mux_output shift_slow scan_clk] - [rise_arrival $dfi_mux shift_slow scan_clk]}]
        puts [format "cts: scan_clk reaches the %s tree %.1f ps after clk_dfi's, the divider %.1f ps" $clock $gap $divider]
        if {$gap >= $divider - $clock_balance} {
            break
        }
        insert_buffer -buffer_cell $clock_delay_cell -load_pins $pins -buffer_name scan_delay
        estimate_parasitics -placement
    }
}

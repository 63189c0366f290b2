# Partition clock trees

# Build the trees from the clock ports
clock_tree_synthesis -max_skew $clock_tree_skew -apply_ndr none

# Build clk_par's tree again on its own
# Built with clk_dfi, the tree builder delays clk_par to the latest clk_dfi
# register (183 ps from the pin against 106 ps alone on run R10's
# placement), and the pads below then go on clk_dfi's root, which the
# block's insertion limit pays for. Alone it comes out early, so the pad
# goes on clk_par instead.
clock_tree_synthesis -max_skew $clock_tree_skew -apply_ndr none -clk_nets clk_par -buf_list $par_clock_cells
set ::clock_tree_built 1

# Gap between the two clocks' mean arrivals
proc clock_gap {} {
    return [expr {[mean_clock_arrival clk_par func_slow] - [mean_clock_arrival clk_dfi func_slow]}]
}

# Pad the root of the earlier clock with the cell that leaves the least gap
# Each candidate is tried and taken out again, since the delay that a pad
# adds depends on the load it takes over. Returns 0 when no pad helps.
proc pad_root {clock} {
    global clock_pad_cells
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    set before [expr {abs([clock_gap])}]
    set best ""
    set best_gap $before
    foreach cell $clock_pad_cells {
        insert_buffer -buffer_cell $cell -net [$port_net getName] -buffer_name ${clock}_balance
        estimate_parasitics -placement
        set after [expr {abs([clock_gap])}]
        set pad [[lindex [$port_net getITerms] 0] getInst]
        remove_buffers [$pad getName]
        estimate_parasitics -placement
        if {$after < $best_gap} {
            set best $cell
            set best_gap $after
        }
    }
    if {$best eq ""} {
        return 0
    }
    insert_buffer -buffer_cell $best -net [$port_net getName] -buffer_name ${clock}_balance
    estimate_parasitics -placement
    puts [format "cts: %s pad on %s, gap %.1f to %.1f ps" $best $clock $before $best_gap]
    return 1
}

# Even out the two clocks
# The port budgets take both clocks at their mean arrivals. Pads at the root
# of the earlier clock bring the means within the tolerance, or as near as
# the pads allow.
read_scenes $design {func slow}
estimate_parasitics -placement
for {set step 0} {$step < 8} {incr step} {
    set gap [clock_gap]
    puts [format "cts: clk_par arrives %.1f ps after clk_dfi" $gap]
    if {abs($gap) <= $clock_balance || ![pad_root [expr {$gap > 0 ? "clk_dfi" : "clk_par"}]]} {
        break
    }
}

# Time the built tree in every scene
read_scenes $design $timing_scenes

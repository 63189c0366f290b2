# Partition clock trees

# Build the trees from the clock ports
clock_tree_synthesis -max_skew $clock_tree_skew -apply_ndr none
set ::clock_tree_built 1

# Even out the two clocks
# The tree builder times clk_par against the latest clk_dfi register, while
# the port budgets take both clocks at their mean arrivals. A buffer at the
# root of the earlier clock is added until the means lie within the
# tolerance.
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

# Time the built tree in every scene
read_scenes $design $timing_scenes

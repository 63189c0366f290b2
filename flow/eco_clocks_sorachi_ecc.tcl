# Top clock pads on the routed database

# The clock tree stage balances the trunks and the top's own registers
# against the partitions' registers on global routes, which put the clk_par
# trunk 62 ps later than routed in run R9. Here the pads of the trunk and
# core roots are trimmed on the extracted wires of the slow corner. Pads can
# only be taken out, so a tree left early stays as it is.

# Arrival of a clock's rising edge at a pin, between early and late
proc pad_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 3 $pin]
    if {![regexp [string cat {\(} $clock { \^\) r ([-0-9.]+):([-0-9.]+)}] $text -> early late]} {
        error "eco: no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Mean arrival of a clock at the partitions' registers: their clock pins
# plus the tree behind them that the views stage measured
proc partition_registers {clock} {
    global build_root partition partition_count
    set file [open $build_root/$partition/views/${partition}_slow.arrival]
    set inner [dict get [read $file] $clock]
    close $file
    set total 0.0
    for {set index 0} {$index < $partition_count} {incr index} {
        set total [expr {$total + [pad_arrival [get_pins u_${partition}$index/$clock] $clock]}]
    }
    return [expr {$total / $partition_count + $inner}]
}

# Pads after a root, in chain order, with the delay of each
proc root_pads {root} {
    set pads {}
    set inst [[ord::get_db_block] findInst $root]
    while {1} {
        set loads [lmap term [[[$inst findITerm Y] getNet] getITerms] {
            expr {[$term isInputSignal] ? [$term getInst] : [continue]}
        }]
        if {[llength $loads] != 1 || ![string match ${root}_pad* [[lindex $loads 0] getName]]} {
            return $pads
        }
        set inst [lindex $loads 0]
        set name [$inst getName]
        lappend pads $name [expr {[pad_arrival [get_pins $name/Y] $::pad_clock] - [pad_arrival [get_pins $name/A] $::pad_clock]}]
    }
}

# Pads upstream of a pin, up to the clock's port
proc pads_above {pin} {
    set above {}
    set term [[ord::get_db_block] findITerm [get_full_name $pin]]
    while {1} {
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return $above
        }
        set inst [$driver getInst]
        if {[string match *_pad* [$inst getName]]} {
            lappend above [$inst getName]
        }
        set term [$inst findITerm A]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            return $above
        }
    }
}

# Take out pads of a chain whose delays add up to at most the excess
proc trim {pads excess} {
    set taken {}
    set removed 0.0
    foreach {name delay} $pads {
        if {$removed + $delay <= $excess + $::clock_balance / 2.0} {
            lappend taken $name
            set removed [expr {$removed + $delay}]
        }
    }
    return [list $taken $removed]
}

set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {^(clk_(dfi|par|reg)_(trunk|core))_root\d+$} [$inst getName] -> key]} {
        dict set roots $key [$inst getName]
    }
}

# Line up the partitions' two clocks (DR-9)
set gap [expr {[partition_registers clk_par] - [partition_registers clk_dfi]}]
puts [format "eco: partition registers of clk_par %.1f ps after clk_dfi's" $gap]
set removals {}
set shift {clk_dfi 0.0 clk_par 0.0}
if {abs($gap) > $clock_balance} {
    set later [expr {$gap < 0 ? "clk_dfi" : "clk_par"}]
    set pad_clock $later
    lassign [trim [root_pads [dict get $roots ${later}_trunk]] [expr {abs($gap)}]] taken removed
    lappend removals {*}$taken
    dict set shift $later $removed
    puts [format "eco: %d pads off the %s trunk, %.1f ps" [llength $taken] $later $removed]
}

# Bring the top's own registers to the partitions'
# clk_reg has no partition registers and is brought to the middle of the
# two clocks, as the clock tree stage does.
set dfi_target [expr {[partition_registers clk_dfi] - [dict get $shift clk_dfi]}]
set par_target [expr {[partition_registers clk_par] - [dict get $shift clk_par]}]
set targets [dict create clk_dfi $dfi_target clk_par $par_target clk_reg [expr {($dfi_target + $par_target) / 2}]]
foreach clock {clk_dfi clk_par clk_reg} {
    set pad_clock $clock
    set root [dict get $roots ${clock}_core]
    set moved 0.0
    if {$clock ne "clk_reg"} {
        foreach pad [pads_above [get_pins $root/A]] {
            if {$pad in $removals} {
                set moved [dict get $shift $clock]
                break
            }
        }
    }
    set lateness [expr {[mean_clock_arrival $clock func_slow] - $moved - [dict get $targets $clock]}]
    puts [format "eco: %s top registers late by %.1f ps once the trunk is trimmed" $clock $lateness]
    if {$lateness > $clock_balance} {
        lassign [trim [root_pads $root] $lateness] taken removed
        lappend removals {*}$taken
        puts [format "eco: %d pads off the %s core tree, %.1f ps" [llength $taken] $clock $removed]
    }
}

# Take the pads out and route their nets again
if {[llength $removals] > 0} {
    remove_fillers
    remove_buffers {*}$removals
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    route_touched 0
    filler_placement $filler_cells
    global_connect
    extract_wires $build_dir/eco.spef
}

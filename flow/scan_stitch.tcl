# Scan chain stitching

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/pins.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

foreach lib [concat [cell_libs slow] [design_libs $design slow]] {
    read_liberty $lib
}
read_db $build_dir/global_place.odb
read_sdc $constraints_dir/${design}_func.sdc

set block [ord::get_db_block]

# Group the scan flops by clock, since a chain never mixes domains
set domains {}
set total 0
foreach clock [all_clocks] {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] > 0} {
        dict set domains [get_name $clock] $flops
        incr total [llength $flops]
    }
}

# Scan inputs that nothing reads yet start this level's own chains. At the
# top the others feed the partitions.
set scan_indices {}
foreach port [get_ports {scan_in[*]}] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend scan_indices [lindex [bit_key [get_name $port]] 1]
    }
}
set scan_indices [lsort -integer $scan_indices]

# Share the chains out by flop count, at least one for each domain
set chain_count [llength $scan_indices]
set shares {}
set given 0
dict for {clock flops} $domains {
    set share [expr {max(1, int(round(double($chain_count) * [llength $flops] / $total)))}]
    dict set shares $clock $share
    incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$chain_count - $given}]

# Location of an instance in microns
proc location {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# Order flops in a strip: up its west half and down its east half, in bands
# that alternate direction, so that a chain starts and ends near the south
# edge where the test pins are.
proc strip_order {flops band} {
    set keyed [lmap inst $flops { concat [location $inst] [list $inst] }]
    set keyed [lsort -real -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set order {}
    foreach part [list [lrange $keyed 0 $half-1] [lrange $keyed $half end]] direction {up down} {
        set rows {}
        foreach entry $part {
            dict lappend rows [expr {int([lindex $entry 1] / $band)}] $entry
        }
        set indices [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set indices [lreverse $indices]
        }
        set flip 0
        foreach index $indices {
            set row [lsort -real -index 0 [dict get $rows $index]]
            if {$flip} {
                set row [lreverse $row]
            }
            lappend order {*}[lmap entry $row { lindex $entry 2 }]
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# Cut each domain into strips from west to east, one chain a strip
set chains {}
dict for {clock flops} $domains {
    set count [dict get $shares $clock]
    set sorted [lmap entry [lsort -real -index 0 [lmap inst $flops { concat [location $inst] [list $inst] }]] { lindex $entry 2 }]
    set size [expr {double([llength $sorted]) / $count}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {int(round($strip * $size))}]
        set last [expr {int(round(($strip + 1) * $size)) - 1}]
        lappend chains [list $clock [strip_order [lrange $sorted $first $last] 5.0]]
    }
}
set chains [lsort -real -index 0 [lmap chain $chains { list [lindex [location [lindex $chain 1 0]] 0] {*}$chain }]]

# Net on a port, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Join each chain from its scan input to its scan output
set record [open $build_dir/scan_chains.txt w]
foreach chain $chains index $scan_indices {
    lassign $chain x clock flops
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # The RTL ties the scan output to 0: drop the tie if nothing else reads it
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [lmap iterm [$tied getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    puts $record "chain $index $clock [llength $flops] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $flops {
        puts $record "  [$inst getName]"
    }
    puts "scan: chain $index on $clock, [llength $flops] flops"
}
close $record

# Every endpoint is constrained once the scan inputs are joined
check_setup -verbose

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
write_verilog -remove_cells [list $tap_master] $build_dir/$design.stitched.v
puts "scan: done"

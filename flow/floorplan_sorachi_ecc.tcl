# Sorachi-ECC floorplan

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/pins.tcl
set design sorachi_ecc
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

# Read the netlist with the SRAMs and the partition's abstract
read_lef $tech_lef
foreach lef [concat $cell_lefs [design_lefs $design]] {
    read_lef $lef
}
foreach lib [concat [cell_libs slow] [design_libs $design slow]] {
    read_liberty $lib
}
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $constraints_dir/${design}_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc on_sites {value} {
    return [expr {round($value / $::site_width) * $::site_width}]
}
proc on_rows {value} {
    return [expr {round($value / $::row_height) * $::row_height}]
}

lassign [size_of $partition] partition_width partition_height
lassign [size_of fakeram7_64x256] data_width data_height
lassign [size_of fakeram7_64x28] tag_width tag_height

# Channels
# Partitions are 6 um apart and from the west and east edges. The south and
# north channels carry the clock trunks, resets, phase and scan control, and
# the configuration and status wires to the register block.
set channel [on_sites 6.0]
set edge_channel [on_rows 10.0]

# Partition pins on the top's tracks
# The partition's pins lie on its own M5 (north and south) and M4 (east and
# west) tracks. It is placed where these fall on the top's tracks as well,
# so that the top's wires reach every pin without a jog in the channel.
foreach mterm [[$db findMaster $partition] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5" && ![info exists pin_x]} {
            set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        }
        if {$layer eq "M4" && ![info exists pin_y]} {
            set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        }
    }
}

proc on_track {value pitch offset} {
    set phase [expr {fmod($value - $offset, $pitch)}]
    return [expr {min(abs($phase), abs($pitch - abs($phase))) < 0.001}]
}

# Nearest site from x at which the partition's M5 pins meet the top's tracks
proc partition_x {x orientation} {
    global site_width partition_width pin_x m5_pitch m5_offset
    set x [on_sites $x]
    for {set step 0} {$step < 16} {incr step} {
        foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
            set pin [expr {$orientation eq "MY" ? $candidate + $partition_width - $pin_x : $candidate + $pin_x}]
            if {[on_track $pin $m5_pitch $m5_offset]} {
                return $candidate
            }
        }
    }
    error "floorplan: no site near $x puts the partition's pins on the M5 tracks"
}

while {![on_track [expr {$edge_channel + $pin_y}] $m4_pitch $m4_offset]} {
    set edge_channel [expr {$edge_channel + $row_height}]
}

# Centre, from west to east: bank logic against the outer SRAM column's pins,
# the outer and inner columns back to back, bank logic against the inner
# column's pins, and the shared logic in the middle. The east half mirrors it.
# The outer strip takes the four bundles from the lanes and the SRAM pins on
# the same M4 tracks. At 10 um it was overfull (189% of the tracks), at 30 um
# global routing has no overflow.
set outer_logic [on_sites 30.0]
set column_gap [on_sites 2.0]
set inner_logic [on_sites 20.0]
set middle [on_sites 24.0]
set group_width [expr {$outer_logic + 2 * $data_width + $column_gap + $inner_logic}]
set centre [on_sites [expr {2 * $group_width + $middle}]]

set side [expr {$channel + 4 * $partition_width + 3 * $channel}]
set width [on_sites [expr {2 * $side + $centre}]]
set height [on_rows [expr {$partition_height + 2 * $edge_channel}]]
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um, centre %.2f um" \
    $width $height $partition_width $partition_height $centre]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [dict get $signal_layers $design] -clock [dict get $clock_layers $design]

# Partitions in subchannel order, the east ones mirrored so that every inner
# edge faces the centre
set west_end [expr {$side}]
set east_start [expr {$width - $side}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    regexp {(\d+)$} [$inst getName] -> index
    if {$index < $partition_count / 2} {
        set x [expr {$channel + $index * ($partition_width + $channel)}]
    } else {
        set x [expr {$east_start + ($index - $partition_count / 2) * ($partition_width + $channel)}]
    }
    set orientation [macro_orientation [$inst getName]]
    place_macro -macro_name [$inst getName] -location [list [partition_x $x $orientation] $edge_channel] \
        -orientation $orientation
}

# SRAMs
# Each group of four banks is two columns of two. The outer column holds the
# banks of the partitions farthest away, whose bundles have the least time,
# and faces its pins toward the lanes. The inner column faces the centre.
# A tag macro sits below or above its data macro with the pin edges aligned.
set stack_height [expr {2 * $tag_height + 2 * $data_height + 3 * $column_gap}]
set stack_bottom [expr {($height - $stack_height) / 2}]
set data_bottom [expr {$stack_bottom + $tag_height + $column_gap}]
set data_top [expr {$data_bottom + $data_height + $column_gap}]
set tag_top [expr {$data_top + $data_height + $column_gap}]
set west_outer [expr {$west_end + $outer_logic}]
set west_inner [expr {$west_outer + $data_width + $column_gap}]
set east_outer [expr {$east_start - $outer_logic - $data_width}]
set east_inner [expr {$east_outer - $column_gap - $data_width}]

# Bank: column and place in it
set bank_places [dict create \
    0 [list $west_outer bottom] 1 [list $west_outer top] \
    2 [list $west_inner bottom] 3 [list $west_inner top] \
    7 [list $east_outer bottom] 6 [list $east_outer top] \
    5 [list $east_inner bottom] 4 [list $east_inner top]]

set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} {
        continue
    }
    if {![regexp {bank(\d+)} [$inst getName] -> bank]} {
        error "floorplan: SRAM [$inst getName] belongs to no bank"
    }
    lassign [dict get $bank_places $bank] x level
    set orientation [macro_orientation [$inst getName]]
    if {$master eq "fakeram7_64x256"} {
        set y [expr {$level eq "bottom" ? $data_bottom : $data_top}]
    } else {
        set y [expr {$level eq "bottom" ? $stack_bottom : $tag_top}]
        if {$orientation eq "MY"} {
            set x [expr {$x + $data_width - $tag_width}]
        }
    }
    place_macro -macro_name [$inst getName] -location [list [on_sites $x] [on_rows $y]] -orientation $orientation
    incr placed
}
puts "floorplan: $placed SRAMs placed"

# Leave the edge rows out
# Their VSS rails would lie on the die edge, where the M5 pins leave room
# for a via stack only here and there. Cells there hung on up to 117 um of
# rail, 70 mV at the south-east corner (run R8).
set rows [lsort -real -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
odb::dbRow_destroy [lindex $rows 0 0]
odb::dbRow_destroy [lindex $rows end 0]
puts "floorplan: [llength [$block getRows]] rows, the edge rows left out"

# Taps, with rows kept clear around every macro
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block pins
# A port that reaches one partition pin is placed straight below or above it,
# so that its wire crosses the channel without a turn. The rest go to the
# centre: clocks, resets, sync and test control south, next to the clock
# generator, and the scheduler and register ports north.
suppress_message PPL 70
set central {south {} north {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge [expr {[string match host* $name] || [string match sched_* $name] || [string match reg_* $name] ? "north" : "south"}]
    set partition_pins {}
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] getName] eq $partition} {
            lappend partition_pins $iterm
        }
    }
    if {[llength $partition_pins] == 1} {
        set x [expr {double([lindex [[lindex $partition_pins 0] getAvgXY] 1]) / $dbu}]
        place_pin -pin_name $name -layer M5 -location [list $x [expr {$edge eq "north" ? $height : 0.0}]] \
            -force_to_die_boundary
    } else {
        dict lappend central $edge $name
    }
}
set centre_west [expr {$west_end + $outer_logic + $data_width}]
set centre_east [expr {$east_start - $outer_logic - $data_width}]
foreach edge {south north} {
    place_edge_pins [port_order [get_ports [dict get $central $edge]]] $edge $centre_west $centre_east $width $height
}

# Every port has a place
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        puts "floorplan: no pin for [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "floorplan: $unplaced ports without a pin"
}

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
puts "floorplan: done"

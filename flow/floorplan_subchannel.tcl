# Subchannel floorplan

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/pins.tcl
set design subchannel
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [cell_libs slow] {
    read_liberty $lib
}
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $constraints_dir/${design}_func.sdc

# Cell area, for the utilization
# Flip-flops are counted at the size of their scan twins, which replace them
# in the next stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site_width 0.054
set row_height 0.27

# Keep the outline of the RTL freeze
# The die area is a goal of the specification from the freeze on. The
# outline was sized there for 52% utilization, and later netlists keep it.
set rows $partition_rows
set sites $partition_sites
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um (%d rows of %d sites), utilization %.1f%%" \
    $cell_area $width $height $rows $sites [expr {100.0 * $cell_area / ($width * $height)}]]

# Outline and rows
# The core fills the die, so that pins sit on the core's edge and the top's
# channels alone separate neighbouring partitions.
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [dict get $signal_layers $design] -clock [dict get $clock_layers $design]

# Taps and row ends
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance

suppress_message PPL 70

# Check-symbol bundles on the east and west edges
# At the inner (east) edge each bit of the bundle has four slots: the
# partition's own bundle in slot 0 and lane k in slot k. At the outer (west)
# edge lane k enters in slot k - 1 at the same height, so each lane moves one
# slot inside and every connection between neighbours runs straight across
# its channel.
set bundle_bits [bundle_order [get_ports cs_*]]
set slots 4
set bundle_span [expr {$height - 2 * $corner_keepout}]
set slot_pitch [expr {$m4_pitch * floor($bundle_span / ([llength $bundle_bits] * $slots) / $m4_pitch)}]
if {$slot_pitch < $m4_pitch} {
    error "floorplan: [llength $bundle_bits] bundle bits do not fit the inner edge of $height um"
}
set first_group [expr {($height - [llength $bundle_bits] * $slots * $slot_pitch) / 2.0}]
set group 0
foreach bit $bundle_bits {
    set y [expr {$first_group + ($group * $slots + 0.5) * $slot_pitch}]
    for {set slot 0} {$slot < $slots} {incr slot} {
        set inner [expr {$slot == 0 ? "cs_$bit" : "ftr${slot}_$bit"}]
        place_side_pin $inner east [expr {$y + $slot * $slot_pitch}] $width $height
        if {$slot < $slots - 1} {
            place_side_pin ftq[expr {$slot + 1}]_$bit west [expr {$y + $slot * $slot_pitch}] $width $height
        }
    }
    incr group
}
puts "floorplan: [llength $bundle_bits] bundle bits at a slot pitch of $slot_pitch um"

# DFI on the south edge, interleaved by bit, with clocks, resets and test
# ports in the middle
set control {}
foreach port [get_ports *] {
    if {[string match {dfi_*} [get_name $port]]} {
        continue
    }
    foreach pattern [lindex [dict get $pin_sides $design] 0] {
        if {[string match $pattern [get_name $port]]} {
            lappend control $port
            break
        }
    }
}
set control [port_order $control]
set south [interleave [port_order [get_ports {dfi_rddata[*]}]] [port_order [get_ports {dfi_wrdata[*]}]]]
set half [expr {[llength $south] / 2}]
set south [concat \
    [lrange $south 0 $half-1] \
    [port_order [get_ports dfi_rddata_valid]] $control [port_order [get_ports dfi_wrdata_en]] \
    [lrange $south $half end]]
place_edge_pins $south south $corner_keepout [expr {$width - $corner_keepout}] $width $height

# Host port on the north edge, data interleaved by bit, with configuration
# and status at the inner end toward the register block
set host_data [interleave [port_order [get_ports {host_req_data[*]}]] [port_order [get_ports {host_rsp_data[*]}]]]
set host_control [list]
foreach port [get_ports host_*] {
    if {![string match host_*_data* [get_name $port]]} {
        lappend host_control $port
    }
}
set half [expr {[llength $host_data] / 2}]
set north [concat \
    [lrange $host_data 0 $half-1] \
    [port_order $host_control] \
    [lrange $host_data $half end] \
    [port_order [get_ports cfg_*]] \
    [port_order [get_ports stat_*]]]
place_edge_pins $north north $corner_keepout [expr {$width - $corner_keepout}] $width $height

# Every port has a place
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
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

# Save
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
puts "floorplan: done"

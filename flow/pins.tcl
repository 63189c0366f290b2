# Pin placement helpers

# Name and index of a port bit, for sorting
proc bit_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    return [list $name -1]
}

proc port_order {ports} {
    set keys [lmap port $ports { bit_key [get_name $port] }]
    set keys [lsort -integer -index 1 $keys]
    set keys [lsort -index 0 $keys]
    return [lmap key $keys { expr {[lindex $key 1] < 0 ? [lindex $key 0] : "[lindex $key 0]\[[lindex $key 1]\]"} }]
}

proc interleave {first second} {
    set merged {}
    foreach a $first b $second {
        lappend merged {*}[concat $a $b]
    }
    return $merged
}

# Bits of the own bundle without their cs_ prefix, requests first
proc bundle_order {ports} {
    set outputs {}
    set inputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "output"} {
            lappend outputs $port
        } else {
            lappend inputs $port
        }
    }
    return [lmap name [concat [port_order $outputs] [port_order $inputs]] { string range $name 3 end }]
}

# One pin on the east or west edge, on M4 at the nearest track
proc place_side_pin {name edge y width height} {
    global m4_pitch m4_offset
    set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
    set x [expr {$edge eq "east" ? $width : 0.0}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
}

# Free M5 tracks along the north or south edge, clear of the M5 straps
proc free_edge_tracks {from to} {
    global m5_pitch m5_offset strap_pitch m5_strap_width m5_strap_spacing m5_strap_offset
    set clearance [expr {2 * $m5_pitch}]
    set pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
    set tracks {}
    set x [expr {$m5_offset + ceil(($from - $m5_offset) / $m5_pitch) * $m5_pitch}]
    while {$x <= $to} {
        set phase [expr {fmod($x - $m5_strap_offset, $strap_pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $strap_pitch}]
        }
        if {$phase > $pair + $clearance && $phase < $strap_pitch - $clearance} {
            lappend tracks $x
        }
        set x [expr {$x + $m5_pitch}]
    }
    return $tracks
}

# Pins in the given order, spread evenly over free tracks from west to east
proc place_edge_pins {names edge from to width height} {
    set tracks [free_edge_tracks $from $to]
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "pins: $count pins for [llength $tracks] free tracks on the $edge edge"
    }
    set y [expr {$edge eq "north" ? $height : 0.0}]
    set step [expr {double([llength $tracks]) / $count}]
    set index 0
    foreach name $names {
        set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

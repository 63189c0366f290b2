# Port buffers, repair and detailed placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set design $::env(DESIGN)
source [file dirname [info script]]/closure_$design.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

foreach lib [concat [cell_libs slow] [design_libs $design slow]] {
    read_liberty $lib
}
read_db $build_dir/scan_stitch.odb
read_sdc $constraints_dir/${design}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [dict get $signal_layers $design] -clock [dict get $clock_layers $design]
estimate_parasitics -placement

# Buffer every port, so that the neighbours see one known cell at each pin
# and the lanes are buffered at both edges.
# Placement's own repair leaves buffers behind some inputs, which
# buffer_ports then takes for port buffers and setup repair may later take
# out: the top's reg_addr[0] met seven gates with no buffer between
# (sign-off, run R9). Such a buffer, the only load of a signal input, goes
# first, so that every input gets a port buffer of its own. A buffer that
# drives an output port stays: it is a lane's only cell, since buffer_ports
# passes a wire between two ports by, and without it 1,780 lane ports met
# each other directly (partition sign-off, run R10).
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set strays {}
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    set lane 0
    foreach pin [$buffer getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]] > 0} {
            set lane 1
        }
    }
    if {!$lane} {
        lappend strays [$buffer getName]
    }
}
puts "place: [llength $strays] placement buffers taken off inputs"
if {[llength $strays] > 0} {
    remove_buffers {*}$strays
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slew, load and fan-out, then setup
repair_design
repair_timing -setup -setup_margin 0 {*}$place_setup_options

# Legalize
detailed_placement
improve_placement
check_placement -verbose
global_connect

check_setup -verbose

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

estimate_parasitics -placement
report_stage place $build_dir/reports $design

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog -remove_cells [list $tap_master] $build_dir/$design.place.v
puts "place: done"

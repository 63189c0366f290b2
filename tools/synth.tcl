# Synthesis with gatesyn
#
# gatesyn tools/synth.tcl TOP OUT_DIR SDC BLACK_BOXES BOX_LIBS SOURCES..
# BLACK_BOXES are modules kept as instances (the hardened partition at the
# top), BOX_LIBS their Liberty views, if there are any yet.

lassign $argv top out_dir sdc black_boxes box_libs
set sources [lrange $argv 5 end]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/settings.tcl

puts "synth: $top into $out_dir"
file mkdir $out_dir
set_thread_count 4

# Libraries at the slow corner, macros last
foreach lib [cell_libs slow] {
    read_liberty $lib
}
foreach lib [concat $sram_libs $box_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
set_dont_use $synthesis_dont_use
set_tie_cells -high $tie_high -low $tie_low

# Registers as written
# Every register of the RTL keeps its own flip-flop under its own name, so that
# sign-off's RTL checks and the equivalence check pair them one to one, and no
# register holds the complement of its RTL value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
foreach module $black_boxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
link_design

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
report_design_area > $out_dir/area.rpt

# Threshold shares
set counts {RVT 0 LVT 0 SLVT 0 other 0}
set cells [get_cells *]
foreach cell $cells {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        default { dict incr counts other }
    }
}
set total [llength $cells]
set share [expr {100.0 * [dict get $counts SLVT] / max($total, 1)}]
set report [open $out_dir/thresholds.rpt w]
puts $report "instances $total"
dict for {kind count} $counts {
    puts $report [format "%-6s %7d %5.1f%%" $kind $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
puts [format "synth: %d instances, SLVT %.1f%%" $total $share]

# Subchannel power grid

source [file dirname [info script]]/settings.tcl
set design subchannel
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

foreach lib [cell_libs slow] {
    read_liberty $lib
}
read_db $build_dir/scan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The M6 straps are the partition's supply pins, which the top's M7 straps
# cross over every partition.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M5 pairs come at half the strap pitch, because at the full pitch the
# drop along the M1 and M2 rails between M5 straps kept the partition over
# its 0.6% share. The north and south pins keep clear of pairs that start at
# m5_strap_offset, and pdngen centres a strap on its offset, so the offset is
# moved by half a strap. The added pairs fall among the edge pins, and
# pdngen cuts them back there.
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch [expr {$strap_pitch / 2}] -offset [expr {$m5_strap_offset + $m5_strap_width / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Every cell reaches both supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

write_db $build_dir/pdn.odb
puts "pdn: done"

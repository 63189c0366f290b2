# Sorachi-ECC power grid

source [file dirname [info script]]/settings.tcl
set design sorachi_ecc
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

foreach lib [concat [cell_libs slow] [design_libs $design slow]] {
    read_liberty $lib
}
read_db $build_dir/scan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails and M5/M6 straps as in the partitions, M7 straps over everything at
# the pitch of the partitions' M6 pins, and an M8/M9 mesh under the bump
# array, whose M9 straps are the block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$bump_pitch / 2 - $mesh_width}] \
    -pitch $bump_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$bump_pitch / 2 - $mesh_width}] \
    -pitch $bump_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays above M6 break the spacing rules of the kit, so the
# cut pitches are given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs: their M4 supply pins reach the M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions: their M6 supply pins reach the M7 straps above them
define_pdn_grid -name partitions -macro -cells [list $partition] -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Every cell and macro reaches both supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Checks of the layout tool for this stage
if {[info exists ::env(STAGE_CHECKS)]} {
    source $::env(STAGE_CHECKS)
}

write_db $build_dir/pdn.odb
puts "pdn: done"

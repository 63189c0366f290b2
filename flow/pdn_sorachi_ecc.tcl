# Sorachi-ECC power grid

source [file dirname [info script]]/settings.tcl
set design sorachi_ecc
set build_dir $::env(BUILD_DIR)
set_thread_count $layout_threads

foreach lib [concat [cell_libs slow] [design_libs $design slow]] {
    read_liberty $lib
}
read_db $build_dir/scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails and M5/M6 straps as in the partitions, M7 straps over everything at
# the pitch of the partitions' M6 pins, and an M8/M9 mesh of one strap of
# each rail in every mesh pitch. The M9 straps are the block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $strap_pitch -offset $m7_strap_offset

# Place the mesh under the bump array
# A VDD strap on M9 runs through every bump column and a VSS strap on M8
# along every bump row, so each site has straps of its own rail centred
# beneath its pad. The sites are centred on the die, as the bump script
# places them.
set mesh_width 1.6
set mesh_pitch 6.25
set m8_m9_cut_pitch 0.114
set die [$block getDieArea]
set units [$tech getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set first_column [expr {($die_width - (floor($die_width / $bump_pitch) - 1) * $bump_pitch) / 2}]
set first_row [expr {($die_height - (floor($die_height / $bump_pitch) - 1) * $bump_pitch) / 2}]
set m9_offset [expr {round(fmod($first_column + $mesh_pitch / 2, $mesh_pitch) * $units) / double($units)}]
set m8_offset [expr {round(fmod($first_row, $mesh_pitch) * $units) / double($units)}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $m9_offset -starts_with GROUND
puts "pdn: mesh pitch $mesh_pitch um, M8 offset $m8_offset um, M9 offset $m9_offset um"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays above M6 break the spacing rules of the kit, so the
# cut pitches are given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs: their M4 supply pins reach M5, M6 and M7 straps of their own
# A 64x28 macro is 6 um tall and gets one M6 strap of each rail, so its
# current must spread on the vertical layers instead. Over the SRAMs the M5
# straps stand eight times and the M7 straps twice as close as in the core,
# which took the tag SRAMs from 16 mV to 9 mV of drop. M6 keeps the core's
# pitch, because it is the only horizontal signal layer over the SRAM
# columns. The grid has no halo, so that the rails beside the SRAMs keep
# their vias to the core's straps.
set sram_strap_pitch [expr {$strap_pitch / 8}]
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -halo 0
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_stripe -grid sram -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_stripe -grid sram -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid sram -layers {M7 M8}

# Partitions: their M6 supply pins reach the M7 straps above them
define_pdn_grid -name partitions -macro -cells [list $partition] -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Drop M6-M7 via arrays that lie inside others
# Where a tag SRAM's grid meets a core M6 strap at the macro's edge, pdngen
# puts narrow arrays into the core's full array, and their cuts break the
# V6 spacing (32 router violations in run R9's first route).
set dropped 0
foreach net {VDD VSS} {
    set arrays {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
                continue
            }
            dict lappend arrays [$box xMin] $box
        }
    }
    dict for {x boxes} $arrays {
        set inside {}
        foreach inner $boxes {
            foreach outer $boxes {
                if {$inner ne $outer && [$outer yMin] <= [$inner yMin] && [$inner yMax] <= [$outer yMax]
                        && [$inner xMax] <= [$outer xMax] && [$inner yMax] - [$inner yMin] < [$outer yMax] - [$outer yMin]} {
                    lappend inside $inner
                    break
                }
            }
        }
        foreach box $inside {
            odb::dbSBox_destroy $box
            incr dropped
        }
    }
}
puts "pdn: $dropped M6-M7 via arrays inside others dropped"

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

# Kit, corner and level settings

if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Cell libraries
# The sequential library of the regular threshold comes first, because the
# first library read sets the units (ps and fF).
set thresholds {RVT LVT SLVT}
set corner_tags {slow SS fast FF typical TT}

proc cell_libs {corner} {
    global lib_dir thresholds corner_tags
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $thresholds {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    return $files
}

# The SRAM macros have a typical view only, in ns and pF, so they are read last.
set sram_masters {fakeram7_64x256 fakeram7_64x28}
set sram_libs [lmap master $sram_masters { string cat $lib_dir/$master.lib }]
set sram_lefs [lmap master $sram_masters { string cat $lef_dir/$master.lef }]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set rc_rules $platform_dir/rcx_patterns.rules
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]

# Cells kept out of synthesis and repair
# DFFHQx4 and DFFLQx4 have no scan twin, and latches are not expected.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHL* DLL*}

# Synthesis also leaves out scan flops, which the swap after the floorplan
# puts in, and clock gates, which come only from the RTL.
set synthesis_dont_use [concat $dont_use_cells {SDF* ICG*}]

# Rows, taps and port cells
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_driver BUFx4_ASAP7_75t_R

# Partition and block levels
set partition subchannel
set block sorachi_ecc
set partition_count 8
set utilization_target 0.52
set partition_rows 498
set partition_sites 1912

# Routing layers of each level
dict set signal_layers subchannel M2-M6
dict set signal_layers sorachi_ecc M2-M7
dict set clock_layers subchannel M4-M6
dict set clock_layers sorachi_ecc M4-M7

# Threads, pinned so that runs repeat exactly
set layout_threads 8

# Project folders
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set constraints_dir $project_dir/constraints
if {[info exists ::env(BUILD_DIR)]} {
    set build_root [file dirname $::env(BUILD_DIR)]
} else {
    set build_root $project_dir/build
}

# Views that a level needs besides the cells: the top has the SRAMs and the
# partition's final views.
proc design_lefs {design} {
    global sram_lefs build_root partition
    if {$design eq $partition} {
        return {}
    }
    return [concat $sram_lefs [list $build_root/$partition/views/$partition.lef]]
}

proc design_libs {design corner} {
    global sram_libs build_root partition
    if {$design eq $partition} {
        return {}
    }
    return [concat $sram_libs [list $build_root/$partition/views/${partition}_$corner.lib]]
}

# Layouts merged into a level's GDS besides the cells. The SRAMs have none
# and stay empty cells.
proc design_gds {design} {
    global build_root partition
    if {$design eq $partition} {
        return {}
    }
    return [list $build_root/$partition/final.gds]
}

proc read_libraries {design} {
    set files {}
    foreach corner {slow fast} {
        foreach lib [concat [cell_libs $corner] [design_libs $design $corner]] {
            if {$lib ni $files} {
                lappend files $lib
                read_liberty $lib
            }
        }
    }
}

# Read each scene's constraints, and propagate its clocks once the tree is
# built. A new scene reads them once with ideal clocks first, because the
# port budgets refer to the mean clock arrival, which needs the scene.
proc read_scenes {design scenes} {
    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    foreach {mode corner} $scenes {
        set scene ${mode}_$corner
        set sdc $::constraints_dir/${design}_$mode.sdc
        set ::corner_role $corner
        if {$scene ni [lmap known [sta::scenes] { $known name }]} {
            set ::clock_tree_built 0
            read_sdc -mode $scene $sdc
            define_scene $scene -mode $scene -liberty [concat [cell_libs $corner] [design_libs $design $corner]]
            set ::clock_tree_built $built
            if {!$built} {
                continue
            }
        }
        read_sdc -mode $scene $sdc
        set_mode $scene
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $scenes 0]_[lindex $scenes 1]
}

# Scan flops
# Each plain flip-flop is replaced by the scan flop of the same drive and
# threshold, which has the same inverted output.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Registers of the reset synchronizers and the clock dividers stay out of the
# chains, by their RTL names.
set divider_registers {*u_clock_gen.divider_*}
set clock_buffers {u_clock_gen.u_par_buffer.u_buffer u_clock_gen.u_reg_buffer.u_buffer}
set unscanned_registers [list *reset_retime* *reset_out* $divider_registers]

proc unscanned {name} {
    foreach pattern $::unscanned_registers {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Tracks and pins
set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012
set corner_keepout 2.0
set tap_distance 25
set macro_halo 2.0

# Partition power grid
# M5 and M6 carry a VDD and a VSS strap in each pitch. Pins on the north and
# south edges keep clear of the M5 straps at the strap pitch, which run to
# the die edge. Wider M5 straps lose their vias to the edge rows under the
# pins, so the partition doubles the M5 pairs instead (its power grid script).
set strap_pitch 10.8
set m6_strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.096
set m5_strap_offset 2.7
set m6_strap_width 0.288
set m6_strap_spacing 0.128
set m6_strap_offset 2.7

# Block power grid above the partitions
set m7_strap_width 0.544
set m7_strap_spacing 0.192
set m7_strap_offset 5.4
set bump_pitch 50.0
set bump_pad 16.0
set m6_m7_cut_pitch {0.34 0.08}

# Placement
set placement_density 0.60
set port_buffer BUFx4_ASAP7_75t_R

# Planned pin sides of each level, by port pattern
dict set pin_sides subchannel {
    {dfi_* clk_* rst_* scan_*} south
    {host_* cfg_* stat_*} north
    {cs_* ftr*} east
    {ftq*} west
}
dict set pin_sides sorachi_ecc {
    {dfi* clk_dfi scan_* rst_*} south
    {host* sched_* reg_*} north
}

# SRAM pins face west (R0) or east (MY): toward the lanes in the outer
# column of each group and toward the centre in the inner one
set bank_orientation {0 R0 1 R0 2 MY 3 MY 4 R0 5 R0 6 MY 7 MY}

# Planned orientation of a macro instance, empty where the plan sets none
proc macro_orientation {name} {
    global partition partition_count bank_orientation
    if {[regexp "^u_${partition}(\\d+)\$" $name -> index]} {
        return [expr {$index < $partition_count / 2 ? "R0" : "MY"}]
    }
    if {[regexp {^u_bank(\d+)\.} $name -> bank]} {
        return [dict get $bank_orientation $bank]
    }
    return ""
}

# Widest channel between partitions and from a partition to the die edge
set max_channel 12.0

# Clock tree
# The limit holds each tree to 25 ps either side of its target.
set clock_tree_skew 50
set clock_balance 10
set clock_delay_cell BUFx4_ASAP7_75t_R
set sram_clock_cell BUFx4_ASAP7_75t_SL
set setup_margin 10

# Routing
set routing_adjustment 0.25
# Fillers of each threshold, since a gap takes the implant of its neighbours
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

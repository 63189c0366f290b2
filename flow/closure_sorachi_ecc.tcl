# Top closure settings

# Modes and corners from the clock tree on
set timing_scenes {func slow func fast shift slow shift fast}

# Clock trunks and delay pads
set trunk_root_cell BUFx16f_ASAP7_75t_SL
set trunk_buffer_cells BUFx12f_ASAP7_75t_SL
set core_buffer_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_clock_cell BUFx12f_ASAP7_75t_SL
set sram_clock_lead 20
set clock_pad_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Hold
# The top repairs hold first on the global routes. After the tree, its
# clock wires are still priced by the placement estimate, which puts the
# partitions' pins late and asked for 11,800 hold buffers (run R8).
set cts_hold_repair 0
set hold_margin 0
set hold_buffers 25
# On the extracted wires only misses are repaired. A margin of 5 ps there
# asked for 9,500 buffers on endpoints that sign-off passes.
set routed_hold_margin 1

# Partition closure settings

# Modes and corners from the clock tree on
# Each mode is timed at the slow and the fast corner in a scene of its own,
# as sign-off times them, so that hold is repaired in scan shift too and each
# corner reads the constraints with its own divider delay.
set timing_scenes {func slow func fast shift slow shift fast}

# Setup repair at placement, with every move
set place_setup_options {}

# Hold
# Repair after the tree and on the global routes keeps a small margin, and
# the ECO stage repairs what the extracted wires leave. Hold inside a
# partition reads a few picoseconds worse in flat timing than alone, so the
# partition keeps that much in hand. A margin of 20 ps after the tree took
# 10,500 hold buffers, 7,400 of them on scan shift paths (run R8).
set cts_hold_repair 1
set hold_margin 5
set hold_buffers 20
set routed_hold_margin 5

# Clock balance pads
set clock_pad_cells {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# Buffers of the clk_par tree
# The regular threshold's buffers leave the tree at 156 ps, too late to do
# without a pad on clk_dfi.
set par_clock_cells {BUFx12f_ASAP7_75t_SL}

# The ECO stage repairs slew and capacitance too
set eco_repair_design 1

# Partition closure settings

# Modes and corners from the clock tree on
# Each mode is timed at the slow and the fast corner in a scene of its own,
# as sign-off times them, so that hold is repaired in scan shift too and each
# corner reads the constraints with its own divider delay.
set timing_scenes {func slow func fast shift slow shift fast}

# Hold
# The lanes come out a few picoseconds short on extracted wires, so the
# partition keeps more hold in hand than sign-off asks.
set hold_margin 20
set hold_buffers 20
set routed_hold_margin 5
set routed_hold_rounds 1

# Clock balance pads
set clock_pad_cells {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# Top closure settings

# Modes and corners from the clock tree on
set timing_scenes {func slow func fast shift slow shift fast}

# Setup repair at placement
# With any endpoint failing, placement's setup repair resizes the whole
# design for slack and area: for 14 reset paths it shrank 20,694 cells and
# took out 3,745 of the buffers that repair_design had just placed, and the
# route stage then needed 26,714 long-wire buffers and overflowed (first top
# run of R10). Only the failing paths' cells grow or get buffers.
set place_setup_options {-skip_size_down -skip_buffer_removal}

# Clock trunks and delay pads
set trunk_root_cell BUFx16f_ASAP7_75t_SL
set trunk_buffer_cells BUFx12f_ASAP7_75t_SL
set core_buffer_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_clock_cell BUFx12f_ASAP7_75t_SL
set sram_clock_lead 20
# An SRAM's clock buffer climbs the register tree towards this lead, but
# onto no net whose tree buffers it would delay by more than this (ps).
set sram_clock_disturbance 3
set clock_pad_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Hold
# The top repairs hold first on the global routes. After the tree, its
# clock wires are still priced by the placement estimate, which puts the
# partitions' pins late and asked for 11,800 hold buffers (run R8).
set cts_hold_repair 0
set hold_margin 0
set hold_buffers 25
# On the extracted wires the ECO stage pads each endpoint under the margin
# at its pin. Repair on the global routes leaves thousands of endpoints
# within a picosecond of their hold requirement, and when the stage still
# ran the layout tool's hold repair, a margin of 1 ps took 6,600 to 8,000
# buffers for 28 to 233 endpoints that missed, and 5 ps took 9,500 (run
# R9). Sign-off extracts the wires itself and read up to 8.5 ps less hold
# slack at FF than this stage (run R12's release run: 6 endpoints missed
# in func, worst -2.1 ps, and 14 in shift, worst -3.9 ps at
# u_bank3.beat_data[50], +4.6 ps here, where sign-off put the capture tree
# 5.4 ps later and the launching trunk 2.8 ps earlier). At 10 ps the stage pads a few dozen endpoints,
# each with setup room to spare.
set routed_hold_margin 10

# The ECO stage repairs slew on the extracted wires. On R9's wires, crowded
# by the noise repair's buffers, that raised the misses from 31 to 39 pins
# and left the router with violations; on R10's it took them from 9 to 2
# with 6 buffers and a clean route.
set eco_repair_design 1

# Test-mode ports whose case analysis the ECO stage lifts for the slew limit
# Sign-off times the slew on both edges of every net, those that a mode
# holds constant included. In run R14's first build the scan_mode buffer
# tree read 247 ps at SS with the case held and 377 ps free.
set eco_free_ports {scan_mode scan_en}

# Room kept on the upper layers at global route
# Over the SRAM groups M6 is the only horizontal layer, and the nets from
# the outer banks' logic to the centre cross both macros of a group on it.
# With a quarter of every layer kept back for pin access, which M6 and M7
# need least, the router took those nets round the group: 200 to 245 um of
# wire for 75 to 100 um between their pins, and their slew missed the
# limit at the far end (run R11's first build, 40 nets at 270 ps and over).
# Keeping back 5% on M6 and M7, global routing of the same tree stage
# overflowed 71 gcell edges in place of 1,340 after the slew repair, which
# then needed 992 buffers in place of 1,426 and left 38 pins over 320 ps in
# place of 76 (estimates on the global routes, before setup repair).
set upper_routing_adjustment {M6-M7 0.05}

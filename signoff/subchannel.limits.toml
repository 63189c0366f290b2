# Subchannel partition: the specification's limits

kind = "block"
kit = "asap7"

# Planned size of one partition (about 26,000 instances), as a ceiling
cells = 52000

[limits]
# The partition's share of the block's 3% per rail
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional clocks
[[timing.clock]]
name = "clk_dfi"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_par"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.06]

# Scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# Outline at RTL freeze, from the partition's 52% utilization
[[goal]]
figure = "die_area_um2"
max = 13900.0

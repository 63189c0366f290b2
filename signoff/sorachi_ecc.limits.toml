# Sorachi-ECC block: the specification's limits

kind = "block"
kit = "asap7"

# Planned size of the top's own logic (about 16,000 instances), as a ceiling
cells = 32000

[limits]
# 3% per rail for the block, 0.6% of it inside each partition
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_64x28 = 1.0 }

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

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.01, 0.12]

# Scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# Port budgets in functional mode
[[timing.port]]
name = ["dfi*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["host*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["sched_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Neighbours' drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput, read latency and correction rate from the block bench
[[goal]]
figure = "bench_subchannel_gbps"
min = 32.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 8

[[goal]]
figure = "bench_decoders"
min = 1
max = 4

[[goal]]
figure = "corrected_cycles_times_decoders"
value = "bench_corrected_pair_cycles * bench_decoders"
max = 16.0

# Outline at RTL freeze: eight partitions at 52% utilization, channels and the centre
[[goal]]
figure = "die_area_um2"
max = 177200.0

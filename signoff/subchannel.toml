include = "signoff/subchannel.limits.toml"
design = "designs/subchannel.json"
patience = 2

related_clocks = [["clk_dfi", "clk_par"], ["scan_clk", "scan_clk_par"]]

[files]
synth = "build/subchannel/synth/subchannel.v"
def = "build/subchannel/final.def"
gds = "build/subchannel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/subchannel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/subchannel_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_dfi_n", "rst_par_n"]
modes = ["func"]
reason = "each domain's asynchronous reset input, synchronized locally"

[[crossing]]
scheme = "reset"
from = ["rst_dfi_n", "rst_par_n"]
modes = ["shift"]
reason = "the same reset inputs in scan shift, where scan_clk clocks each domain's synchronizer"

# scan_clk as it reaches the clk_par pin in scan shift, as late against
# the clk_dfi pin as the top delivers it (partition constraints, mode shift)
[[timing.clock]]
name = "scan_clk_par"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# Partition port budgets: the block's DFI and host budgets carried to the
# partition's pins (specification, section Timing), and the check-symbol path
# split between the lanes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# DFI, south edge
[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [-0.02, 0.462]
output_ns = [-0.02, 0.462]

# Host, north edge
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [-0.02, 0.512]
output_ns = [-0.02, 0.512]

# Register block, north centre
[[timing.port]]
name = ["cfg_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# Own check-symbol bundle, inner edge
[[timing.port]]
name = ["cs_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.74]

# Lane 1
[[timing.port]]
name = ["ftq1_req_valid", "ftq1_req_write", "ftq1_req_addr", "ftq1_req_data", "ftq1_req_last", "ftq1_reset"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["ftq1_req_ready"]
modes = ["func"]
output_ns = [0.03, 0.41]

[[timing.port]]
name = ["ftq1_rsp_*"]
modes = ["func"]
output_ns = [0.03, 1.38]

[[timing.port]]
name = ["ftr1_req_ready", "ftr1_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["ftr1_req_valid", "ftr1_req_write", "ftr1_req_addr", "ftr1_req_data", "ftr1_req_last", "ftr1_reset"]
modes = ["func"]
output_ns = [0.03, 0.62]

# Lane 2
[[timing.port]]
name = ["ftq2_req_valid", "ftq2_req_write", "ftq2_req_addr", "ftq2_req_data", "ftq2_req_last", "ftq2_reset"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["ftq2_req_ready"]
modes = ["func"]
output_ns = [0.03, 0.53]

[[timing.port]]
name = ["ftq2_rsp_*"]
modes = ["func"]
output_ns = [0.03, 1.5]

[[timing.port]]
name = ["ftr2_req_ready", "ftr2_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["ftr2_req_valid", "ftr2_req_write", "ftr2_req_addr", "ftr2_req_data", "ftr2_req_last", "ftr2_reset"]
modes = ["func"]
output_ns = [0.03, 0.5]

# Lane 3
[[timing.port]]
name = ["ftq3_req_valid", "ftq3_req_write", "ftq3_req_addr", "ftq3_req_data", "ftq3_req_last", "ftq3_reset"]
modes = ["func"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["ftq3_req_ready"]
modes = ["func"]
output_ns = [0.03, 0.65]

[[timing.port]]
name = ["ftq3_rsp_*"]
modes = ["func"]
output_ns = [0.03, 1.62]

[[timing.port]]
name = ["ftr3_req_ready", "ftr3_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["ftr3_req_valid", "ftr3_req_write", "ftr3_req_addr", "ftr3_req_data", "ftr3_req_last", "ftr3_reset"]
modes = ["func"]
output_ns = [0.03, 0.38]

# Test ports, south edge, idle in this mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Lane outputs in scan shift, a bare feedthrough as in mode func
[[timing.port]]
name = ["ftq*", "ftr*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.03, 3.0]

# Every port in scan shift
[[timing.port]]
name = ["dfi_*", "host_*", "cs_*", "ftq*", "ftr*", "cfg_*", "stat_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

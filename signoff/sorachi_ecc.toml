include = ["signoff/sorachi_ecc.limits.toml", "signoff/sorachi_ecc.bumps.toml"]
design = "design.json"
patience = 4

related_clocks = [["clk_dfi", "clk_par", "clk_reg"]]

[files]
synth = "build/sorachi_ecc/synth/sorachi_ecc.v"
def = "build/sorachi_ecc/final.def"
gds = "build/sorachi_ecc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sorachi_ecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorachi_ecc_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.sv"]

[[macro]]
name = "subchannel"
lef = "build/subchannel/views/subchannel.lef"
gds = "build/subchannel/final.gds"
lib = { slow = "build/subchannel/views/subchannel_slow.lib", typical = "build/subchannel/views/subchannel_typical.lib", fast = "build/subchannel/views/subchannel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "other"
from = ["rst_dfi_n", "rst_par_n"]
to = ["u_subchannel*"]
modes = ["func"]
reason = "each partition synchronizes its resets itself, which its own sign-off run checks as scheme reset"

[[crossing]]
scheme = "reset"
from = ["rst_dfi_n", "rst_par_n", "rst_reg_n"]
modes = ["func"]
reason = "the top's own synchronizers: its clk_par and clk_reg resets, and the clk_dfi and clk_par resets as the register block sees them on clk_reg"

[[crossing]]
scheme = "other"
from = ["rst_dfi_n", "rst_par_n"]
to = ["u_subchannel*"]
modes = ["shift"]
reason = "the partitions' own synchronizers in scan shift, checked by the partition's sign-off run"

[[crossing]]
scheme = "reset"
from = ["rst_dfi_n", "rst_par_n", "rst_reg_n"]
modes = ["shift"]
reason = "the same reset inputs in scan shift, where scan_clk clocks each domain's synchronizer"

# Test ports, south edge, idle in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# DFI and host outputs in scan shift, launched one divider delay before the
# reference register on the clk_par tree
[[timing.port]]
name = ["dfi*", "host*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.11, 3.0]

# Every port in scan shift, on the 10 ns scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "the register map's writable fields use bits 0 to 3 and 8 of the 32-bit write data"

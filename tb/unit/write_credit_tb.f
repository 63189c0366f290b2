rtl/sorachi_pkg.sv
rtl/reset_sync.sv
rtl/lib/clock_gate.sv
tb/cells/ICGx2_ASAP7_75t_R.v
rtl/lib/sram_64x256.sv
rtl/lib/sram_64x28.sv
rtl/sim/fakeram7_64x256.sv
rtl/sim/fakeram7_64x28.sv
rtl/sc_write_encoder.sv
rtl/sc_symbol_port.sv
rtl/pc_bank.sv
tb/unit/sc_pair_pkg.sv
tb/unit/write_credit_tb.sv

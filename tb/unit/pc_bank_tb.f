rtl/lib/sram_64x256.sv
rtl/lib/sram_64x28.sv
rtl/sim/fakeram7_64x256.sv
rtl/sim/fakeram7_64x28.sv
rtl/pc_bank.sv
rtl/pc_fetcher.sv
rtl/pc_writeback.sv
rtl/pc_sched_port.sv
tb/unit/pc_bank_tb.sv

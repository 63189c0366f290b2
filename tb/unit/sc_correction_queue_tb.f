rtl/sorachi_pkg.sv
rtl/sc_gf_divider.sv
rtl/sc_decoder.sv
rtl/lib/clock_gate.sv
tb/cells/ICGx2_ASAP7_75t_R.v
rtl/sc_correction_queue.sv
tb/unit/sc_pair_pkg.sv
tb/unit/sc_correction_queue_tb.sv

rtl/sorachi_pkg.sv
rtl/sc_write_encoder.sv
tb/unit/sc_write_encoder_tb.sv

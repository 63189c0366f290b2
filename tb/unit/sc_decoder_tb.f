rtl/sorachi_pkg.sv
rtl/sc_gf_divider.sv
rtl/sc_decoder.sv
tb/unit/sc_decoder_tb.sv

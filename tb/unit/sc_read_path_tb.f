rtl/sorachi_pkg.sv
rtl/sc_read_path.sv
tb/unit/sc_pair_pkg.sv
tb/unit/sc_read_path_tb.sv

rtl/lib/clock_mux.sv
rtl/lib/clock_buffer.sv
tb/cells/BUFx4_ASAP7_75t_R.v
rtl/clock_gen.sv
tb/unit/clock_gen_tb.sv

rtl/reset_sync.sv
rtl/lib/clock_gate.sv
tb/cells/ICGx2_ASAP7_75t_R.v
rtl/sc_symbol_port.sv
tb/unit/sc_symbol_port_tb.sv

rtl/reg_block.sv
tb/unit/reg_block_tb.sv

// Scan shift testbench of the block

`timescale 1ns / 1ps

module block_scan_shift_tb;

  localparam int PORTS = 72;

  logic             scan_clk;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;

  // Hold clk_dfi low in scan mode, so that the clock multiplexers pass
  // scan_clk to all three trees. The resets stay released and the
  // functional inputs open, so that a shift path through functional logic
  // shows as an unknown at a scan output.
  sorachi_ecc u_dut (
    .clk_dfi   (1'b0),
    .scan_clk  (scan_clk),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .dfi_sync  (1'b0),
    .rst_dfi_n (1'b1),
    .rst_par_n (1'b1),
    .rst_reg_n (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shifter #(.PORTS(PORTS)) u_shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

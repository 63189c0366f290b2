// Scan shift testbench of the partition

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int PORTS = 8;

  logic             scan_clk;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;

  // The functional inputs are left open, so that a shift path through
  // functional logic shows as an unknown at a scan output.
  subchannel u_dut (
    .clk_dfi   (scan_clk),
    .clk_par   (scan_clk),
    .rst_dfi_n (1'b1),
    .rst_par_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shifter #(.PORTS(PORTS)) u_shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

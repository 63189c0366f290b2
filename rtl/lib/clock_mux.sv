// Clock multiplexer

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic muxed_clk
);

  // The kit has no multiplexer cell, so this maps to plain logic. The select
  // is a static mode pin, and the constraints set it as a case value.
  assign muxed_clk = select ? clk1 : clk0;

endmodule

// Clock buffer

module clock_buffer (
  input  logic clk,
  output logic buffered_clk
);

  // Keep a named cell here so that a generated clock can be defined on its
  // output pin.
  BUFx4_ASAP7_75t_R u_buffer (
    .A (clk),
    .Y (buffered_clk)
  );

endmodule

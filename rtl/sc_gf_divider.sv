// GF(2^8) pipelined divider

// quotient = numerator * denominator^254, three cycles after the operands.
// A zero denominator gives a zero quotient.
module sc_gf_divider
  import sorachi_pkg::*;
(
  input  logic       clk,
  input  logic [7:0] numerator,
  input  logic [7:0] denominator,
  output logic [7:0] quotient
);

  logic [7:0] power [1:7];
  logic [7:0] partial_1 [4];
  logic [7:0] partial_2 [2];

  // Form denominator^(2^i), each a linear map of the denominator
  always_comb begin
    power[1] = gf_square(denominator);
    for (int i = 2; i < 8; i++) begin
      power[i] = gf_square(power[i - 1]);
    end
  end

  // Multiply the eight factors in a tree, one level per stage
  always_ff @(posedge clk) begin
    partial_1[0] <= gf_mul(numerator, power[1]);
    partial_1[1] <= gf_mul(power[2], power[3]);
    partial_1[2] <= gf_mul(power[4], power[5]);
    partial_1[3] <= gf_mul(power[6], power[7]);
  end

  always_ff @(posedge clk) begin
    partial_2[0] <= gf_mul(partial_1[0], partial_1[1]);
    partial_2[1] <= gf_mul(partial_1[2], partial_1[3]);
  end

  always_ff @(posedge clk) begin
    quotient <= gf_mul(partial_2[0], partial_2[1]);
  end

endmodule

// SRAM macro model, 64 words of 28 bits

module fakeram7_64x28 (
  output logic [27:0]   rd_out,
  input  logic [5:0]    addr_in,
  input  logic          we_in,
  input  logic [27:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [27:0]  memory [0:63];

  // Read or write one word per enabled edge
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
        // Corrupt the array and the output on an unknown control, as the
        // macro's own behaviour is undefined then.
        for (int word = 0; word < 64; word++) begin
          memory[word] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule

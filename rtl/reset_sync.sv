// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic release_meta;
  logic release_sync;
  logic reset_retime;
  logic reset_out;

  // Release two edges after rst_n rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  // The last two flops have no reset, so that assertion also reaches the
  // domain on a clock edge and is timed like any other synchronous input.
  always_ff @(posedge clk) begin
    reset_retime <= ~release_sync;
    reset_out    <= reset_retime;
  end

  assign reset = reset_out;

endmodule

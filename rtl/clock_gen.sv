// Clock generator

module clock_gen (
  input  logic clk_dfi,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic dfi_sync,
  output logic clk_dfi_tree,
  output logic clk_par,
  output logic clk_reg
);

  logic       divider_par;
  logic       divider_par_next;
  logic [1:0] divider_reg;
  logic [1:0] divider_reg_next;
  logic [1:0] divider_reference;
  logic [1:0] divider_reference_next;
  logic       par_divided;
  logic       reg_divided;
  logic       sync_pulse;

  // Select the clk_dfi tree source
  clock_mux u_dfi_mux (
    .clk0      (clk_dfi),
    .clk1      (scan_clk),
    .select    (scan_mode),
    .muxed_clk (clk_dfi_tree)
  );

  // Register dfi_sync on the clock tree's leaves
  // The divider registers sit at the root of the clk_dfi tree, about 500 ps
  // ahead of the registers that the port budget counts from, so the pulse
  // reaches them through a register of its own.
  always_ff @(posedge clk_dfi_tree) begin
    sync_pulse <= dfi_sync;
  end

  // Divide by two, restarting low on a sync pulse
  always_comb begin
    if (sync_pulse) begin
      divider_par_next = 1'b0;
    end else begin
      divider_par_next = ~divider_par;
    end
  end

  // Divide by four
  // The divider reaches the phase held in the reference counter only by
  // finishing a high phase or holding a low one, so no clk_reg phase is ever
  // shorter than 2 ns. An unknown divider takes the low branch, which lets
  // the first sync pulse clear it in four-state simulation.
  always_comb begin
    if (sync_pulse) begin
      divider_reference_next = 2'd1;
      if (divider_reg[1]) begin
        divider_reg_next = divider_reg + 2'd1;
      end else begin
        divider_reg_next = 2'd1;
      end
    end else begin
      divider_reference_next = divider_reference + 2'd1;
      if (divider_reg == 2'd1 && divider_reference != 2'd1) begin
        divider_reg_next = 2'd1;
      end else begin
        divider_reg_next = divider_reg + 2'd1;
      end
    end
  end

  // Update the dividers, which have no reset
  always_ff @(posedge clk_dfi_tree) begin
    divider_par       <= divider_par_next;
    divider_reg       <= divider_reg_next;
    divider_reference <= divider_reference_next;
  end

  // Drive the divided clocks from named buffers
  clock_buffer u_par_buffer (
    .clk          (divider_par),
    .buffered_clk (par_divided)
  );

  clock_buffer u_reg_buffer (
    .clk          (divider_reg[1]),
    .buffered_clk (reg_divided)
  );

  // Put the scan clock on the divided trees in scan mode
  clock_mux u_par_mux (
    .clk0      (par_divided),
    .clk1      (scan_clk),
    .select    (scan_mode),
    .muxed_clk (clk_par)
  );

  clock_mux u_reg_mux (
    .clk0      (reg_divided),
    .clk1      (scan_clk),
    .select    (scan_mode),
    .muxed_clk (clk_reg)
  );

endmodule

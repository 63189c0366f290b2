// Scheduler request port

module pc_sched_port (
  input  logic         clk,
  input  logic         reset,

  input  logic         fetch_req_valid,
  input  logic [2:0]   fetch_req_bank,
  input  logic [31:0]  fetch_req_addr,
  output logic         fetch_req_ready,

  input  logic         wb_req_valid,
  input  logic [2:0]   wb_req_bank,
  input  logic [31:0]  wb_req_addr,
  input  logic [127:0] wb_req_data,
  input  logic         wb_req_last,
  output logic         wb_req_ready,

  output logic         sched_req_valid,
  input  logic         sched_req_ready,
  output logic         sched_req_write,
  output logic [2:0]   sched_req_bank,
  output logic [31:0]  sched_req_addr,
  output logic [127:0] sched_req_data,
  output logic         sched_req_last
);

  logic hold_fetch;
  logic hold_writeback;
  logic select_fetch;
  logic select_writeback;

  // Keep a presented beat until it transfers, and both writeback beats together
  assign select_fetch = hold_fetch | (~hold_writeback & fetch_req_valid);
  assign select_writeback = hold_writeback | (~hold_fetch & ~fetch_req_valid & wb_req_valid);

  always_comb begin
    sched_req_valid = 1'b0;
    sched_req_write = 1'b0;
    sched_req_bank = 3'd0;
    sched_req_addr = 32'd0;
    sched_req_data = 128'd0;
    sched_req_last = 1'b0;
    if (!reset && select_fetch) begin
      sched_req_valid = fetch_req_valid;
      sched_req_bank = fetch_req_bank;
      sched_req_addr = fetch_req_addr;
      sched_req_last = 1'b1;
    end else if (!reset && select_writeback) begin
      sched_req_valid = wb_req_valid;
      sched_req_write = 1'b1;
      sched_req_bank = wb_req_bank;
      sched_req_addr = wb_req_addr;
      sched_req_data = wb_req_data;
      sched_req_last = wb_req_last;
    end
  end

  assign fetch_req_ready = ~reset & select_fetch & sched_req_ready;
  assign wb_req_ready = ~reset & select_writeback & sched_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_fetch <= 1'b0;
      hold_writeback <= 1'b0;
    end else begin
      hold_fetch <= select_fetch & fetch_req_valid & ~sched_req_ready;
      hold_writeback <= select_writeback & wb_req_valid & ~(sched_req_ready & wb_req_last);
    end
  end

endmodule

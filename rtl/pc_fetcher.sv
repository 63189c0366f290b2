// Parity-cache fetcher

module pc_fetcher #(
  parameter int BANKS = 8
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [BANKS-1:0]       fetch_valid,
  input  logic [BANKS-1:0][31:0] fetch_addr,
  output logic [BANKS-1:0]       fetch_ready,
  output logic [BANKS-1:0]       fill_valid,
  output logic                   fill_error,
  output logic [255:0]           fill_data,

  output logic [29:0]            fetch_page,
  input  logic                   page_pending,

  output logic                   fetch_req_valid,
  input  logic                   fetch_req_ready,
  output logic [2:0]             fetch_req_bank,
  output logic [31:0]            fetch_req_addr,

  input  logic                   sched_rsp_valid,
  input  logic [2:0]             sched_rsp_bank,
  input  logic                   sched_rsp_error,
  input  logic [127:0]           sched_rsp_data,
  input  logic                   sched_rsp_last
);

  // Fetch waiting to go to the scheduler
  logic               slot_valid;
  logic               slot_presented;
  logic [2:0]         slot_bank;
  logic [31:0]        slot_addr;
  logic [2:0]         last_grant;
  logic               grant_valid;
  logic [2:0]         grant_bank;
  logic               issue;

  // Response capture
  logic               rsp_valid_q;
  logic [2:0]         rsp_bank_q;
  logic               rsp_error_q;
  logic [127:0]       rsp_data_q;
  logic               rsp_last_q;
  logic [127:0]       low_data;
  logic               low_error;
  logic               rsp_done;

  // Take one bank's fetch, round robin after the last one taken
  always_comb begin
    grant_valid = 1'b0;
    grant_bank = 3'd0;
    for (int step = 1; step <= BANKS; step++) begin
      logic [2:0] bank;
      bank = 3'((int'(last_grant) + step) % BANKS);
      if (!grant_valid && fetch_valid[bank]) begin
        grant_valid = 1'b1;
        grant_bank = bank;
      end
    end
  end

  always_comb begin
    fetch_ready = '0;
    if (!slot_valid && grant_valid) begin
      fetch_ready[grant_bank] = 1'b1;
    end
  end

  // Hold a fetch back while a writeback of its ECC-page pair is still buffered
  assign fetch_page = slot_addr[31:2];
  assign fetch_req_valid = slot_valid & (slot_presented | ~page_pending);
  assign fetch_req_bank = slot_bank;
  assign fetch_req_addr = slot_addr;
  assign issue = fetch_req_valid & fetch_req_ready;

  always_ff @(posedge clk) begin
    if (!slot_valid && grant_valid) begin
      slot_bank <= grant_bank;
      slot_addr <= fetch_addr[grant_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_presented <= 1'b0;
      last_grant <= 3'(BANKS - 1);
    end else begin
      if (!slot_valid && grant_valid) begin
        slot_valid <= 1'b1;
        last_grant <= grant_bank;
      end else if (issue) begin
        slot_valid <= 1'b0;
      end
      slot_presented <= fetch_req_valid & ~fetch_req_ready;
    end
  end

  // Capture the scheduler's response beats
  always_ff @(posedge clk) begin
    rsp_bank_q <= sched_rsp_bank;
    rsp_error_q <= sched_rsp_error;
    rsp_data_q <= sched_rsp_data;
    rsp_last_q <= sched_rsp_last;
    if (rsp_valid_q && !rsp_last_q) begin
      low_data <= rsp_data_q;
      low_error <= rsp_error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= sched_rsp_valid;
    end
  end

  // Fill the bank in the cycle after the last beat. A bank that is not waiting
  // for a fill ignores it, and a response cannot be told from an older one of the
  // same bank, so the scheduler's side must be reset together with clk_par.
  assign rsp_done = rsp_valid_q & rsp_last_q;
  assign fill_error = rsp_error_q | low_error;
  assign fill_data = {rsp_data_q, low_data};

  always_comb begin
    fill_valid = '0;
    if (rsp_done) begin
      fill_valid[rsp_bank_q] = 1'b1;
    end
  end

endmodule

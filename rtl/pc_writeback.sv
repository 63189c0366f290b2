// Parity-cache writeback engine

module pc_writeback #(
  parameter int BANKS = 8,
  parameter int DEPTH = 2
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic [BANKS-1:0]        victim_valid,
  input  logic [BANKS-1:0][31:0]  victim_addr,
  input  logic [BANKS-1:0][255:0] victim_data,
  output logic [BANKS-1:0]        victim_ready,
  output logic [BANKS-1:0]        writeback_pending,

  input  logic [29:0]             fetch_page,
  output logic                    page_pending,

  output logic                    wb_req_valid,
  input  logic                    wb_req_ready,
  output logic [2:0]              wb_req_bank,
  output logic [31:0]             wb_req_addr,
  output logic [127:0]            wb_req_data,
  output logic                    wb_req_last
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // Writeback buffer, oldest at the head
  logic [DEPTH-1:0]              entry_valid;
  logic [DEPTH-1:0][2:0]         entry_bank;
  logic [DEPTH-1:0][31:0]        entry_addr;
  logic [DEPTH-1:0][255:0]       entry_data;
  logic [POINTER_BITS-1:0]       head;
  logic [POINTER_BITS-1:0]       tail;
  logic                          beat;
  logic [2:0]                    last_grant;
  logic                          grant_valid;
  logic [2:0]                    grant_bank;
  logic                          accept;
  logic                          retire;

  // Take one victim per cycle, round robin after the last one taken
  always_comb begin
    grant_valid = 1'b0;
    grant_bank = 3'd0;
    for (int step = 1; step <= BANKS; step++) begin
      logic [2:0] bank;
      bank = 3'((int'(last_grant) + step) % BANKS);
      if (!grant_valid && victim_valid[bank]) begin
        grant_valid = 1'b1;
        grant_bank = bank;
      end
    end
  end

  assign accept = grant_valid & ~entry_valid[tail];

  always_comb begin
    victim_ready = '0;
    if (accept) begin
      victim_ready[grant_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_bank[tail] <= grant_bank;
      entry_addr[tail] <= victim_addr[grant_bank];
      entry_data[tail] <= victim_data[grant_bank];
    end
  end

  // Issue the head entry in two beats
  assign wb_req_valid = entry_valid[head];
  assign wb_req_bank = entry_bank[head];
  assign wb_req_addr = entry_addr[head];
  assign wb_req_data = beat ? entry_data[head][255:128] : entry_data[head][127:0];
  assign wb_req_last = beat;
  assign retire = wb_req_valid & wb_req_ready & beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      beat <= 1'b0;
      last_grant <= 3'(BANKS - 1);
    end else begin
      if (accept) begin
        entry_valid[tail] <= 1'b1;
        tail <= POINTER_BITS'((int'(tail) + 1) % DEPTH);
        last_grant <= grant_bank;
      end
      if (wb_req_valid && wb_req_ready) begin
        beat <= ~beat;
      end
      if (retire) begin
        entry_valid[head] <= 1'b0;
        head <= POINTER_BITS'((int'(head) + 1) % DEPTH);
      end
    end
  end

  // Report held entries by bank and by ECC-page pair
  always_comb begin
    writeback_pending = '0;
    page_pending = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry]) begin
        writeback_pending[entry_bank[entry]] = 1'b1;
        if (entry_addr[entry][31:2] == fetch_page) begin
          page_pending = 1'b1;
        end
      end
    end
  end

endmodule

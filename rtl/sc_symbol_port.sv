// Check-symbol port

module sc_symbol_port #(
  parameter int READ_SLOTS = 5
) (
  input  logic         clk_dfi,
  input  logic         clk_par,
  input  logic         reset,
  input  logic         par_reset_dfi,
  input  logic         par_reset,
  input  logic         test_enable,
  input  logic         entry_valid,
  input  logic [31:0]  entry_addr,
  input  logic [7:0]   entry_tag,
  input  logic [127:0] entry_beat,
  input  logic         read_valid,
  input  logic [31:0]  read_addr,
  input  logic [2:0]   read_slot,
  output logic         entry_rsp_valid,
  output logic [2:0]   entry_rsp_slot,
  output logic [255:0] entry_rsp_data,
  output logic         entry_rsp_error,
  input  logic         page_ack_valid,
  input  logic [7:0]   page_ack_tag,
  output logic         host_wack_valid,
  output logic [7:0]   host_wack_tag,
  output logic         write_overflow,
  output logic         cs_reset,
  output logic         cs_req_valid,
  output logic         cs_req_write,
  output logic [31:0]  cs_req_addr,
  output logic [127:0] cs_req_data,
  output logic         cs_req_last,
  input  logic         cs_req_ready,
  input  logic         cs_rsp_valid,
  input  logic         cs_rsp_write,
  input  logic         cs_rsp_error,
  input  logic [127:0] cs_rsp_data,
  input  logic         cs_rsp_last
);

  localparam int WRITE_ENTRIES = 4;
  localparam int DEPTH = WRITE_ENTRIES + READ_SLOTS;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // Round the order ring up to a power of two, so that its pointers wrap by
  // themselves and never select past its end
  localparam int RING_ENTRIES = 1 << POINTER_WIDTH;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;
  typedef logic [COUNT_WIDTH-1:0] count_t;

  // Register the bank's side on clk_par
  logic         accepted_par;
  logic         rsp_par_valid;
  logic         rsp_par_write;
  logic         rsp_par_error;
  logic         rsp_par_last;
  logic [127:0] rsp_par_data;

  always_ff @(posedge clk_par) begin
    if (par_reset) begin
      accepted_par  <= 1'b0;
      rsp_par_valid <= 1'b0;
    end else begin
      accepted_par  <= cs_req_valid && cs_req_ready;
      rsp_par_valid <= cs_rsp_valid;
    end
  end

  always_ff @(posedge clk_par) begin
    rsp_par_write <= cs_rsp_write;
    rsp_par_error <= cs_rsp_error;
    rsp_par_last  <= cs_rsp_last;
    rsp_par_data  <= cs_rsp_data;
  end

  // Mark the clk_dfi cycles that start with a clk_par edge
  // Compare a clk_par toggle with its clk_dfi sample rather than use par_phase.
  // A copy of par_phase delayed by two cycles marks the wrong cycles just after
  // dfi_sync stretches clk_par.
  logic par_toggle;
  logic par_toggle_seen;
  logic par_edge;

  always_ff @(posedge clk_par) begin
    if (par_reset) begin
      par_toggle <= 1'b0;
    end else begin
      par_toggle <= !par_toggle;
    end
  end

  always_ff @(posedge clk_dfi) begin
    par_toggle_seen <= par_toggle;
  end

  assign par_edge = par_toggle != par_toggle_seen;

  // Forward the reset to the bank
  always_ff @(posedge clk_dfi) begin
    cs_reset <= reset;
  end

  // Order queue
  logic       order_write [RING_ENTRIES];
  logic [2:0] order_index [RING_ENTRIES];
  pointer_t   head;
  pointer_t   tail;
  count_t     count;

  // Write store
  logic [255:0] store_data [WRITE_ENTRIES];
  logic [31:0]  store_addr [WRITE_ENTRIES];
  logic [7:0]   store_tag [WRITE_ENTRIES];
  logic [1:0]   store_next;
  logic [2:0]   store_count;

  // Read store, one address per correction slot
  logic [31:0] read_store_addr [READ_SLOTS];

  // Rewind after a clk_par reset
  logic rewind_pending;
  logic rewind;

  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      rewind_pending <= 1'b0;
    end else if (par_reset_dfi) begin
      rewind_pending <= 1'b1;
    end else if (par_edge) begin
      rewind_pending <= 1'b0;
    end
  end

  assign rewind = par_reset_dfi || rewind_pending;

  // Take one response beat per clk_par cycle
  logic [2:0] head_index;
  logic       response_take;
  logic       ack_done;
  logic       read_first;
  logic       read_done;
  logic       pop;

  assign head_index    = order_index[head];
  assign response_take = par_edge && rsp_par_valid && !rewind && count != '0;
  assign ack_done      = response_take && rsp_par_write;
  assign read_first    = response_take && !rsp_par_write && !rsp_par_last;
  assign read_done     = response_take && !rsp_par_write && rsp_par_last;
  assign pop           = ack_done || read_done;

  // Keep the first entry beat
  // A first beat left over from before a rewind is overwritten by the first
  // beat of the repeated response, so nothing else discards it.
  logic [127:0] rsp_low_data;
  logic         rsp_low_error;
  logic         rsp_low_clock;

  clock_gate u_rsp_low_gate (
    .clk         (clk_dfi),
    .enable      (read_first),
    .test_enable (test_enable),
    .gated_clk   (rsp_low_clock)
  );

  always_ff @(posedge rsp_low_clock) begin
    rsp_low_data  <= rsp_par_data;
    rsp_low_error <= rsp_par_error;
  end

  // Return the entry
  // The high half comes straight from the clk_par register, which holds it
  // until the clk_par edge that ends the entry_rsp_valid cycle.
  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      entry_rsp_valid <= 1'b0;
      entry_rsp_error <= 1'b0;
    end else begin
      entry_rsp_valid <= read_done;
      entry_rsp_error <= rsp_par_error || rsp_low_error;
    end
  end

  always_ff @(posedge clk_dfi) begin
    entry_rsp_slot <= head_index;
  end

  assign entry_rsp_data = {rsp_par_data, rsp_low_data};

  // Accept new requests
  logic     push_write;
  logic     push_read;
  pointer_t read_position;

  assign push_write    = entry_valid && store_count != 3'(WRITE_ENTRIES);
  assign push_read     = read_valid;
  assign read_position = push_write ? tail + 1'b1 : tail;

  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      write_overflow <= 1'b0;
    end else begin
      write_overflow <= entry_valid && store_count == 3'(WRITE_ENTRIES);
    end
  end

  // Store write entries
  // The second half of an entry comes in the cycle after its push, and it is
  // stored before the first beat can have been accepted by the bank.
  logic       high_valid;
  logic [1:0] high_index;

  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= push_write;
    end
  end

  always_ff @(posedge clk_dfi) begin
    high_index <= store_next;
  end

  for (genvar i = 0; i < WRITE_ENTRIES; i++) begin : g_store
    logic store_clock;
    logic store_high_clock;

    clock_gate u_store_gate (
      .clk         (clk_dfi),
      .enable      (push_write && store_next == 2'(i)),
      .test_enable (test_enable),
      .gated_clk   (store_clock)
    );

    clock_gate u_store_high_gate (
      .clk         (clk_dfi),
      .enable      (high_valid && high_index == 2'(i)),
      .test_enable (test_enable),
      .gated_clk   (store_high_clock)
    );

    logic [127:0] low;
    logic [127:0] high;
    logic [31:0]  addr;
    logic [7:0]   tag;

    always_ff @(posedge store_clock) begin
      low  <= entry_beat;
      addr <= entry_addr;
      tag  <= entry_tag;
    end

    always_ff @(posedge store_high_clock) begin
      high <= entry_beat;
    end

    assign store_data[i] = {high, low};
    assign store_addr[i] = addr;
    assign store_tag[i]  = tag;
  end

  // Count stored writes
  // Acknowledgements arrive in queue order, so the entry freed is always the
  // oldest write and the store works as a ring.
  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      store_next  <= 2'd0;
      store_count <= 3'd0;
    end else begin
      store_next  <= store_next + 2'(push_write);
      store_count <= store_count + 3'(push_write) - 3'(ack_done);
    end
  end

  // Store read addresses
  for (genvar i = 0; i < READ_SLOTS; i++) begin : g_read_store
    logic read_store_clock;

    clock_gate u_read_store_gate (
      .clk         (clk_dfi),
      .enable      (push_read && read_slot == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (read_store_clock)
    );

    logic [31:0] addr;

    always_ff @(posedge read_store_clock) begin
      addr <= read_addr;
    end

    assign read_store_addr[i] = addr;
  end

  // Append to the order queue
  // A write entry and an entry read created in one cycle go in that order.
  always_ff @(posedge clk_dfi) begin
    for (int i = 0; i < RING_ENTRIES; i++) begin
      if (push_write && tail == pointer_t'(i)) begin
        order_write[i] <= 1'b1;
        order_index[i] <= {1'b0, store_next};
      end
      if (push_read && read_position == pointer_t'(i)) begin
        order_write[i] <= 1'b0;
        order_index[i] <= read_slot;
      end
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + pointer_t'(pop);
      tail  <= tail + pointer_t'(push_write) + pointer_t'(push_read);
      count <= count + count_t'(push_write) + count_t'(push_read) - count_t'(pop);
    end
  end

  // Select the next request beat
  pointer_t     send_pointer;
  logic         send_second;
  count_t       unsent;
  logic         send_write;
  logic [2:0]   send_index;
  logic         send_available;
  logic [31:0]  read_store_selected;
  logic [31:0]  send_addr;
  logic [127:0] send_data;
  logic         send_last;

  assign send_write = order_write[send_pointer];
  assign send_index = order_index[send_pointer];

  // Select the read address with a guard, as the slot number is wider than
  // the read store
  always_comb begin
    read_store_selected = '0;
    for (int i = 0; i < READ_SLOTS; i++) begin
      if (send_index == 3'(i)) begin
        read_store_selected = read_store_addr[i];
      end
    end
  end

  assign send_available = unsent != '0;

  always_comb begin
    if (send_write) begin
      send_addr = store_addr[send_index[1:0]];
      send_last = send_second;
      if (send_second) begin
        send_data = store_data[send_index[1:0]][255:128];
      end else begin
        send_data = store_data[send_index[1:0]][127:0];
      end
    end else begin
      send_addr = read_store_selected;
      send_last = 1'b1;
      send_data = '0;
    end
  end

  // Launch beats at the end of a cycle that started with a clk_par edge
  logic load;
  logic send_step;
  logic send_finish;

  assign load        = par_edge && !rewind && (!cs_req_valid || accepted_par);
  assign send_step   = load && send_available;
  assign send_finish = send_step && (!send_write || send_second);

  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      cs_req_valid <= 1'b0;
      cs_req_write <= 1'b0;
      cs_req_last  <= 1'b0;
    end else if (par_edge && rewind) begin
      cs_req_valid <= 1'b0;
    end else if (load) begin
      // Gate the beat kind, since an empty queue slot holds no known kind
      cs_req_valid <= send_available;
      cs_req_write <= send_available && send_write;
      cs_req_last  <= send_available && send_last;
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (send_step) begin
      cs_req_addr <= send_addr;
      cs_req_data <= send_data;
    end
  end

  // Advance the send cursor, or return it to the head after a rewind
  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      send_pointer <= '0;
      send_second  <= 1'b0;
      unsent       <= '0;
    end else if (par_edge && rewind) begin
      send_pointer <= head;
      send_second  <= 1'b0;
      unsent       <= count + count_t'(push_write) + count_t'(push_read);
    end else begin
      send_pointer <= send_pointer + pointer_t'(send_finish);
      unsent       <= unsent + count_t'(push_write) + count_t'(push_read) - count_t'(send_finish);
      if (send_step) begin
        send_second <= send_write && !send_second;
      end
    end
  end

  // Pass a bank acknowledgement straight on, or queue it behind a page
  // acknowledgement or an older bank acknowledgement
  // Bank acknowledgements come at most every other cycle and page
  // acknowledgements at most every fourth, so two entries never fill.
  logic [1:0] wack_count;
  logic [7:0] wack_tag [2];
  logic       wack_pop;
  logic       wack_push;
  logic       wack_position;
  logic [1:0] store_oldest;
  logic [7:0] ack_tag;

  // Take the tag from the oldest stored write, which is the one acknowledged
  assign store_oldest  = store_next - store_count[1:0];
  assign ack_tag       = store_tag[store_oldest];
  assign wack_pop      = wack_count != 2'd0 && !page_ack_valid;
  assign wack_push     = ack_done && (page_ack_valid || wack_count != 2'd0);
  assign wack_position = wack_count - 2'(wack_pop) != 2'd0;

  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      wack_count <= 2'd0;
    end else begin
      wack_count <= wack_count + 2'(wack_push) - 2'(wack_pop);
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (wack_pop) begin
      wack_tag[0] <= wack_tag[1];
    end
    if (wack_push) begin
      wack_tag[wack_position] <= ack_tag;
    end
  end

  always_comb begin
    if (page_ack_valid) begin
      host_wack_tag = page_ack_tag;
    end else if (wack_count != 2'd0) begin
      host_wack_tag = wack_tag[0];
    end else begin
      host_wack_tag = ack_tag;
    end
  end

  assign host_wack_valid = page_ack_valid || wack_count != 2'd0 || ack_done;

endmodule

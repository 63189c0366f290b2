// Correction queue

module sc_correction_queue
  import sorachi_pkg::*;
#(
  parameter int DECODERS = 2,
  parameter int SLOTS = 5,
  parameter int EXPIRED_DEPTH = 4
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  output logic          queue_room,
  input  logic          push_valid,
  input  logic [7:0]    push_tag,
  input  logic [31:0]   push_addr,
  input  logic [1279:0] push_pair,
  input  logic [1:0]    expire_valid,
  input  logic [15:0]   expire_tags,

  output logic          read_valid,
  output logic [31:0]   read_addr,
  output logic [2:0]    read_slot,
  input  logic          entry_rsp_valid,
  input  logic [2:0]    entry_rsp_slot,
  input  logic [255:0]  entry_rsp_data,
  input  logic          entry_rsp_error,

  output logic          queue_rsp_valid,
  output logic [2:0]    queue_rsp_status,
  output logic [7:0]    queue_rsp_tag,
  output logic [255:0]  queue_rsp_data,
  input  logic          queue_rsp_taken,

  output logic          corrected_event,
  output logic          uncorrectable_event,
  output logic          failed_device_event,
  output logic [2:0]    failed_device
);

  localparam int SLOT_BITS = 3;
  localparam int TAG_WIDTH = SLOT_BITS + 1;
  localparam int EXPIRED_BITS = $clog2(EXPIRED_DEPTH);
  localparam int COUNT_BITS = EXPIRED_BITS + 1;

  if (SLOTS < 1 || SLOTS > 8) begin : g_slots_check
    $error("SLOTS must lie in 1..8, the reach of a 3-bit slot number");
  end

  if (EXPIRED_DEPTH < 2 || (1 << EXPIRED_BITS) != EXPIRED_DEPTH) begin : g_expired_check
    $error("EXPIRED_DEPTH must be a power of two, at least 2");
  end

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // Queue pointers and slot state
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] dispatch;
  logic [SLOTS-1:0]     used;
  logic [SLOTS-1:0]     entry_good;
  logic [SLOTS-1:0]     entry_bad;
  logic [SLOTS-1:0]     dispatched;
  logic [SLOTS-1:0]     done;
  logic [SLOTS-1:0]     uncorrectable;
  logic [SLOTS-1:0]     one_device;
  logic [2:0]           slot_device [SLOTS];
  logic [7:0]           slot_tag [SLOTS];

  // Slot contents: data symbols (positions 0 to 7) of codeword j at word j
  // once the slot is at rest, its ECC and page symbols at entry j
  logic [63:0] slot_data [SLOTS][16];
  logic [31:0] slot_checks [SLOTS];

  // Decode the pointers, so that no value past the last slot selects anything
  function automatic logic [SLOTS-1:0] one_hot(input logic [SLOT_BITS-1:0] slot);
    logic [SLOTS-1:0] result;
    for (int s = 0; s < SLOTS; s++) begin
      result[s] = slot == SLOT_BITS'(s);
    end
    return result;
  endfunction

  logic [SLOTS-1:0] at_tail;
  logic [SLOTS-1:0] at_head;
  logic [SLOTS-1:0] at_dispatch;
  logic [SLOTS-1:0] at_entry;

  assign at_tail = one_hot(tail);
  assign at_head = one_hot(head);
  assign at_dispatch = one_hot(dispatch);
  assign at_entry = one_hot(entry_rsp_slot);

  // Accept a flagged pair and queue its entry read
  logic [SLOTS-1:0] load;
  logic [SLOTS-1:0] entry_load;
  logic [SLOTS-1:0] entry_fail;
  logic [SLOTS-1:0] waiting;

  assign queue_room = !(|(used & at_tail));
  assign read_valid = push_valid;
  assign read_addr = push_addr;
  assign read_slot = tail;
  assign waiting = used & ~entry_good & ~entry_bad;
  assign load = at_tail & {SLOTS{push_valid}};
  assign entry_load = at_entry & waiting & {SLOTS{entry_rsp_valid && !entry_rsp_error}};
  assign entry_fail = at_entry & waiting & {SLOTS{entry_rsp_valid && entry_rsp_error}};

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
    end else if (push_valid) begin
      tail <= next_slot(tail);
    end
  end

  // Dispatch in queue order, which is also the order entries return in. The
  // pointer can come round to a slot already dispatched when the queue is full.
  logic [DECODERS-1:0]  feeding;
  logic [3:0]           feed_count [DECODERS];
  logic [SLOT_BITS-1:0] feed_slot [DECODERS];
  logic [DECODERS-1:0]  decoder_free;
  logic [DECODERS-1:0]  grant;
  logic                 dispatch_ready;
  logic                 dispatch_skip;

  assign dispatch_ready = |(at_dispatch & used & entry_good & ~dispatched);
  assign dispatch_skip = |(at_dispatch & used & entry_bad & ~dispatched);

  always_comb begin
    grant = '0;
    for (int i = 0; i < DECODERS; i++) begin
      decoder_free[i] = !feeding[i] || feed_count[i] == 4'd15;
    end
    for (int i = DECODERS - 1; i >= 0; i--) begin
      if (decoder_free[i]) begin
        grant = '0;
        grant[i] = dispatch_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch <= '0;
    end else if (|grant || dispatch_skip) begin
      dispatch <= next_slot(dispatch);
    end
  end

  // Decoders and their per-pair results
  logic [DECODERS-1:0]  out_valid;
  logic [63:0]          out_data [DECODERS];
  logic [DECODERS-1:0]  out_last;
  logic [SLOT_BITS-1:0] out_slot [DECODERS];
  logic [DECODERS-1:0]  result_fail;
  logic [11:0]          result_mask [DECODERS];

  for (genvar i = 0; i < DECODERS; i++) begin : g_decoder
    logic [95:0]          in_symbols;
    logic [TAG_WIDTH-1:0] in_tag;
    logic [TAG_WIDTH-1:0] out_tag;
    logic                 out_fail;
    logic [11:0]          out_error_mask;
    logic                 pair_fail;
    logic [11:0]          pair_mask;

    // Step through the 16 codewords of the granted slot
    always_ff @(posedge clk) begin
      if (reset) begin
        feeding[i] <= 1'b0;
        feed_count[i] <= '0;
      end else if (grant[i]) begin
        feeding[i] <= 1'b1;
        feed_count[i] <= '0;
      end else if (feeding[i]) begin
        feeding[i] <= feed_count[i] != 4'd15;
        feed_count[i] <= feed_count[i] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (grant[i]) begin
        feed_slot[i] <= dispatch;
      end
    end

    // Select data word 0 and the checks of the codeword being fed
    always_comb begin
      in_symbols = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (feed_slot[i] == SLOT_BITS'(s)) begin
          in_symbols = {slot_checks[s], slot_data[s][0]};
        end
      end
    end

    assign in_tag = {feed_count[i] == 4'd15, feed_slot[i]};

    sc_decoder #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_decoder (
      .clk            (clk),
      .reset          (reset),
      .in_valid       (feeding[i]),
      .in_symbols     (in_symbols),
      .in_tag         (in_tag),
      .out_valid      (out_valid[i]),
      .out_data       (out_data[i]),
      .out_fail       (out_fail),
      .out_error_mask (out_error_mask),
      .out_tag        (out_tag)
    );

    assign out_last[i] = out_tag[SLOT_BITS];
    assign out_slot[i] = out_tag[SLOT_BITS-1:0];

    // Gather failures and corrected positions over the pair
    always_ff @(posedge clk) begin
      if (reset) begin
        pair_fail <= 1'b0;
        pair_mask <= '0;
      end else if (out_valid[i] && out_last[i]) begin
        pair_fail <= 1'b0;
        pair_mask <= '0;
      end else if (out_valid[i]) begin
        pair_fail <= pair_fail || out_fail;
        pair_mask <= pair_mask | out_error_mask;
      end
    end

    assign result_fail[i] = pair_fail || out_fail;
    assign result_mask[i] = pair_mask | out_error_mask;
  end

  // Route feeds, write-backs and results to their slots
  logic [SLOTS-1:0] feed;
  logic [SLOTS-1:0] shift;
  logic [SLOTS-1:0] write_back;
  logic [63:0]      write_back_data [SLOTS];
  logic [SLOTS-1:0] finish;
  logic [SLOTS-1:0] finish_fail;
  logic [11:0]      finish_mask [SLOTS];

  always_comb begin
    feed = '0;
    write_back = '0;
    finish = '0;
    finish_fail = '0;
    for (int s = 0; s < SLOTS; s++) begin
      write_back_data[s] = '0;
      finish_mask[s] = '0;
      for (int i = 0; i < DECODERS; i++) begin
        if (feeding[i] && feed_slot[i] == SLOT_BITS'(s)) begin
          feed[s] = 1'b1;
        end
        if (out_valid[i] && out_slot[i] == SLOT_BITS'(s)) begin
          write_back[s] = 1'b1;
          write_back_data[s] = write_back_data[s] | out_data[i];
          if (out_last[i]) begin
            finish[s] = 1'b1;
            finish_fail[s] = finish_fail[s] | result_fail[i];
            finish_mask[s] = finish_mask[s] | result_mask[i];
          end
        end
      end
    end
    shift = feed | write_back;
  end

  // Slot storage on gated clocks
  //
  // The data symbols of a slot form a ring of 16 words. While a decoder feeds
  // the slot, word 0 goes to the decoder and the ring turns one word a cycle.
  // Each corrected word enters at word 15 as it returns and also turns the
  // ring, so after the last write-back every codeword is back at its own
  // word, whatever the decoder latency. The check symbols stay in place and
  // are picked by a count of the turns while feeding.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        data_clock;
    logic        ecc_clock;
    logic        page_clock;
    logic [63:0] data_words [16];
    logic [15:0] ecc_words [16];
    logic [15:0] page_words [16];
    logic [3:0]  turns;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load[s] || shift[s]),
      .test_enable (test_enable),
      .gated_clk   (data_clock)
    );

    clock_gate u_ecc_gate (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (test_enable),
      .gated_clk   (ecc_clock)
    );

    clock_gate u_page_gate (
      .clk         (clk),
      .enable      (entry_load[s]),
      .test_enable (test_enable),
      .gated_clk   (page_clock)
    );

    // Load the pair, or turn the ring taking in a corrected word
    always_ff @(posedge data_clock) begin
      for (int j = 0; j < 15; j++) begin
        data_words[j] <= load[s] ? push_pair[80*j +: 64] : data_words[j + 1];
      end
      if (load[s]) begin
        data_words[15] <= push_pair[1200 +: 64];
      end else if (write_back[s]) begin
        data_words[15] <= write_back_data[s];
      end else begin
        data_words[15] <= data_words[0];
      end
    end

    // Load the ECC symbols with the pair
    always_ff @(posedge ecc_clock) begin
      for (int j = 0; j < 16; j++) begin
        ecc_words[j] <= push_pair[80*j + 64 +: 16];
      end
    end

    // Load the entry, bytes 2j and 2j+1 to codeword j
    always_ff @(posedge page_clock) begin
      for (int j = 0; j < 16; j++) begin
        page_words[j] <= entry_rsp_data[16*j +: 16];
      end
    end

    // Count the turns made while feeding
    always_ff @(posedge clk) begin
      if (load[s]) begin
        turns <= '0;
      end else if (feed[s]) begin
        turns <= turns + 4'd1;
      end
    end

    assign slot_data[s] = data_words;
    assign slot_checks[s] = {page_words[turns], ecc_words[turns]};
  end

  // Map corrected positions to devices 0 to 3, the ECC device and the page symbols
  function automatic logic [5:0] devices_hit(input logic [11:0] mask);
    logic [5:0] hit;
    for (int d = 0; d < 4; d++) begin
      hit[d] = mask[d] | mask[d + 4];
    end
    hit[4] = mask[8] | mask[9];
    hit[5] = mask[10] | mask[11];
    return hit;
  endfunction

  // Encode a single device as stat_last_device does, 7 for the page symbols

  function automatic logic [2:0] device_code(input logic [5:0] hit);
    logic [2:0] code;
    code = 3'd0;
    for (int d = 0; d < 4; d++) begin
      if (hit[d]) begin
        code = 3'(d);
      end
    end
    if (hit[4]) begin
      code = 3'd4;
    end
    if (hit[5]) begin
      code = 3'd7;
    end
    return code;
  endfunction

  // Response engine state
  logic                 rsp_from_queue;
  logic [1:0]           rsp_beat;
  logic                 prefer_expired;
  logic                 retire_slot;
  logic                 retire_expired;

  // Track slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      entry_good <= '0;
      entry_bad <= '0;
      dispatched <= '0;
      done <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (load[s]) begin
          used[s] <= 1'b1;
          entry_good[s] <= 1'b0;
          entry_bad[s] <= 1'b0;
          dispatched[s] <= 1'b0;
          done[s] <= 1'b0;
        end else begin
          if (retire_slot && at_head[s]) begin
            used[s] <= 1'b0;
          end
          if (entry_load[s]) begin
            entry_good[s] <= 1'b1;
          end
          if (entry_fail[s]) begin
            entry_bad[s] <= 1'b1;
          end
          if ((|grant || dispatch_skip) && at_dispatch[s]) begin
            dispatched[s] <= 1'b1;
          end
          if (finish[s] || (dispatch_skip && at_dispatch[s])) begin
            done[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Record tag and outcome; an entry that could not be fetched skips
  // decoding, so its pair stays as read
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (load[s]) begin
        slot_tag[s] <= push_tag;
      end
      if (finish[s]) begin
        uncorrectable[s] <= finish_fail[s];
        one_device[s] <= $countones(devices_hit(finish_mask[s])) == 1;
        slot_device[s] <= device_code(devices_hit(finish_mask[s]));
      end else if (dispatch_skip && at_dispatch[s]) begin
        uncorrectable[s] <= 1'b1;
        one_device[s] <= 1'b0;
      end
    end
  end

  // Keep tags of expired descriptors, dropping them when full
  logic [7:0]              expired_fifo [EXPIRED_DEPTH];
  logic [EXPIRED_BITS-1:0] expired_write;
  logic [EXPIRED_BITS-1:0] expired_read;
  logic [COUNT_BITS-1:0]   expired_count;
  logic                    expired_accept_0;
  logic                    expired_accept_1;

  assign expired_accept_0 = expire_valid[0] && expired_count < COUNT_BITS'(EXPIRED_DEPTH);
  assign expired_accept_1 = expire_valid[1] && expired_count + COUNT_BITS'(expired_accept_0) < COUNT_BITS'(EXPIRED_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      expired_write <= '0;
      expired_read <= '0;
      expired_count <= '0;
    end else begin
      expired_write <= expired_write + EXPIRED_BITS'(expired_accept_0) + EXPIRED_BITS'(expired_accept_1);
      expired_read <= expired_read + EXPIRED_BITS'(retire_expired);
      expired_count <= expired_count + COUNT_BITS'(expired_accept_0) + COUNT_BITS'(expired_accept_1) - COUNT_BITS'(retire_expired);
    end
  end

  always_ff @(posedge clk) begin
    if (expired_accept_0) begin
      expired_fifo[expired_write] <= expire_tags[7:0];
    end
    if (expired_accept_1) begin
      expired_fifo[expired_write + EXPIRED_BITS'(expired_accept_0)] <= expire_tags[15:8];
    end
  end

  // Choose what follows the current beat, as if it were taken now
  logic                 continuing;
  logic                 finishing_slot;
  logic                 finishing_expired;
  logic [SLOT_BITS-1:0] candidate_slot;
  logic [SLOTS-1:0]     at_candidate;
  logic                 candidate_ready;
  logic [7:0]           candidate_tag;
  logic                 candidate_uncorrectable;
  logic                 head_uncorrectable;
  logic                 head_one_device;
  logic [2:0]           head_device;
  logic                 expired_ready;
  logic [7:0]           expired_tag;
  logic                 start_slot;
  logic                 start_expired;
  logic                 advance;

  assign continuing = queue_rsp_valid && rsp_beat != 2'd3;
  assign finishing_slot = queue_rsp_valid && rsp_beat == 2'd3 && rsp_from_queue;
  assign finishing_expired = queue_rsp_valid && rsp_beat == 2'd3 && !rsp_from_queue;
  assign candidate_slot = finishing_slot ? next_slot(head) : head;
  assign at_candidate = one_hot(candidate_slot);
  assign candidate_ready = |(at_candidate & used & done) && !(finishing_slot && SLOTS == 1);
  assign expired_ready = finishing_expired ? expired_count > COUNT_BITS'(1) : expired_count != '0;
  assign expired_tag = expired_fifo[expired_read + EXPIRED_BITS'(finishing_expired)];
  assign start_slot = !continuing && candidate_ready && !(expired_ready && prefer_expired);
  assign start_expired = !continuing && expired_ready && !start_slot;
  assign advance = !queue_rsp_valid || queue_rsp_taken;

  // Read the state of the candidate and head slots
  always_comb begin
    candidate_tag = '0;
    head_device = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (at_candidate[s]) begin
        candidate_tag = slot_tag[s];
      end
      if (at_head[s]) begin
        head_device = slot_device[s];
      end
    end
  end

  assign candidate_uncorrectable = |(at_candidate & uncorrectable);
  assign head_uncorrectable = |(at_head & uncorrectable);
  assign head_one_device = |(at_head & one_device);

  // Select host beat p of a slot, codewords 8(p%2) to 8(p%2)+7, line p/2
  logic [SLOT_BITS-1:0] select_slot;
  logic [1:0]           select_beat;
  logic [255:0]         beat_data;

  assign select_slot = continuing ? head : candidate_slot;
  assign select_beat = continuing ? rsp_beat + 2'd1 : 2'd0;

  always_comb begin
    beat_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < 4; p++) begin
        if (select_slot == SLOT_BITS'(s) && select_beat == 2'(p)) begin
          for (int t = 0; t < 8; t++) begin
            beat_data[32*t +: 32] = slot_data[s][8*(p % 2) + t][32*(p / 2) +: 32];
          end
        end
      end
    end
  end

  // Present one beat at a time, held until taken
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_rsp_valid <= 1'b0;
      rsp_beat <= '0;
      rsp_from_queue <= 1'b0;
      prefer_expired <= 1'b0;
    end else if (advance) begin
      if (continuing) begin
        rsp_beat <= rsp_beat + 2'd1;
      end else begin
        queue_rsp_valid <= start_slot || start_expired;
        rsp_beat <= '0;
        rsp_from_queue <= start_slot;
        if (start_slot || start_expired) begin
          prefer_expired <= start_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (continuing) begin
        queue_rsp_data <= rsp_from_queue ? beat_data : '0;
      end else begin
        queue_rsp_data <= start_slot ? beat_data : '0;
        queue_rsp_tag <= start_slot ? candidate_tag : expired_tag;
        queue_rsp_status <= (start_slot && !candidate_uncorrectable) ? STATUS_CORRECTED : STATUS_UNCORRECTABLE;
      end
    end
  end

  // Free the slot or the expired tag when the last beat is taken
  assign retire_slot = queue_rsp_taken && finishing_slot;
  assign retire_expired = queue_rsp_taken && finishing_expired;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
    end else if (retire_slot) begin
      head <= next_slot(head);
    end
  end

  assign corrected_event = retire_slot && !head_uncorrectable;
  assign uncorrectable_event = (retire_slot && head_uncorrectable) || retire_expired;
  assign failed_device_event = retire_slot && !head_uncorrectable && head_one_device;
  assign failed_device = head_device;

endmodule

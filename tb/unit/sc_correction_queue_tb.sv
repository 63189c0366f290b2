// Correction queue unit testbench

module sc_correction_queue_tb;

  import sorachi_pkg::*;
  import sc_pair_pkg::*;

  parameter int DECODERS = 2;
  parameter int SLOTS = 6;

  localparam int MAX_PAIRS = 2048;
  localparam int EXPIRED_DEPTH = 4;

  // Pair kinds
  localparam int DEVICE_FAIL = 0;
  localparam int ONE_SYMBOL = 1;
  localparam int RANDOM_SYMBOLS = 2;
  localparam int TWO_DEVICES = 3;
  localparam int ENTRY_ERROR = 4;
  localparam int PAGE_SYMBOL = 5;

  // Phases
  localparam int ISOLATED = 0;
  localparam int PACED = 1;
  localparam int FULL_RATE = 2;
  localparam int MIXED = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // DUT ports
  logic          test_enable = 1'b0;
  logic          queue_room;
  logic          push_valid;
  logic [7:0]    push_tag;
  logic [31:0]   push_addr;
  logic [1279:0] push_pair;
  logic [1:0]    expire_valid;
  logic [15:0]   expire_tags;
  logic          read_valid;
  logic [31:0]   read_addr;
  logic [2:0]    read_slot;
  logic          entry_rsp_valid;
  logic [2:0]    entry_rsp_slot;
  logic [255:0]  entry_rsp_data;
  logic          entry_rsp_error;
  logic          queue_rsp_valid;
  logic [2:0]    queue_rsp_status;
  logic [7:0]    queue_rsp_tag;
  logic [255:0]  queue_rsp_data;
  logic          queue_rsp_taken;
  logic          corrected_event;
  logic          uncorrectable_event;
  logic          failed_device_event;
  logic [2:0]    failed_device;

  sc_correction_queue #(
    .DECODERS      (DECODERS),
    .SLOTS         (SLOTS),
    .EXPIRED_DEPTH (EXPIRED_DEPTH)
  ) dut (.*);

  // Pair records and expected results
  pair_t        as_read [MAX_PAIRS];
  logic         entry_error [MAX_PAIRS];
  logic         expect_uncorrectable [MAX_PAIRS];
  logic         expect_one_device [MAX_PAIRS];
  logic [2:0]   expect_device [MAX_PAIRS];
  logic [255:0] expect_beats [MAX_PAIRS][4];
  int           push_cycle [MAX_PAIRS];
  int           pair_phase [MAX_PAIRS];
  int           pair_count = 0;
  int           pair_order [$];
  logic [7:0]   expired_order [$];
  int           expired_count = 0;
  int           expired_held = 0;
  int           expired_dropped = 0;

  // Entry reads owed by the bank model
  int entry_id [$];
  int entry_slot [$];
  int entry_due [$];
  int entry_last_due = 0;
  int entry_latency = 13;
  int entry_interval = 4;

  // Response tracking
  int         rsp_beat = 0;
  int         rsp_id = -1;
  logic       held_valid = 1'b0;
  logic [2:0] held_status;
  logic [7:0] held_tag;
  logic [255:0] held_data;

  // Figures
  int occupancy_longest [4];
  int occupancy_total [4];
  int occupancy_count [4];
  int corrected_first = -1;
  int corrected_last = -1;
  int corrected_in_window = 0;
  int retries [4];

  int errors = 0;
  int cycle = 0;
  int phase = ISOLATED;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Devices of a position mask, 7 for the page symbols
  function automatic logic [5:0] devices_of(input logic [11:0] mask);
    logic [5:0] hit;
    for (int d = 0; d < 4; d++) begin
      hit[d] = mask[d] | mask[d + 4];
    end
    hit[4] = mask[8] | mask[9];
    hit[5] = mask[10] | mask[11];
    return hit;
  endfunction

  // Make a pair of one kind and work out what the queue must answer
  function automatic int new_pair(input int kind);
    int id;
    pair_t pair;
    pair_t decoded;
    decode_t result;
    logic fail;
    logic [11:0] mask;
    logic [5:0] hit;
    int first;
    int errors_here;
    int pair_beats = 4;
    id = pair_count;
    pair_count++;
    pair = random_pair();
    entry_error[id] = kind == ENTRY_ERROR;
    case (kind)
      DEVICE_FAIL, ENTRY_ERROR: pair = fail_device(pair, $urandom_range(0, 4));
      ONE_SYMBOL: pair = flip_symbol(pair, $urandom_range(0, 15), $urandom_range(0, 11));
      PAGE_SYMBOL: pair = flip_symbol(pair, $urandom_range(0, 15), $urandom_range(10, 11));
      TWO_DEVICES: begin
        first = $urandom_range(0, 4);
        pair = fail_device(fail_device(pair, first), (first + $urandom_range(1, 4)) % 5);
      end
      RANDOM_SYMBOLS: begin
        for (int j = 0; j < codewords; j++) begin
          errors_here = $urandom_range(0, 9);
          errors_here = errors_here < 5 ? 0 : errors_here < 7 ? 1 : errors_here < 9 ? 2 : 3;
          for (int e = 0; e < errors_here; e++) begin
            pair = flip_symbol(pair, j, $urandom_range(0, 11));
          end
        end
      end
      default: begin
      end
    endcase
    as_read[id] = pair;

    // Decode codeword by codeword, a failing one staying as read
    decoded = pair;
    fail = 1'b0;
    mask = '0;
    for (int j = 0; j < codewords; j++) begin
      result = reference_decode(pair[96*j +: 96]);
      fail = fail | result.fail;
      mask = mask | result.mask;
      decoded[96*j +: 64] = result.data;
    end
    if (entry_error[id]) begin
      decoded = pair;
      fail = 1'b1;
    end
    hit = devices_of(mask);
    expect_uncorrectable[id] = fail;
    expect_one_device[id] = !fail && $countones(hit) == 1;
    expect_device[id] = hit[5] ? 3'd7 : hit[4] ? 3'd4 : hit[3] ? 3'd3 : hit[2] ? 3'd2 : hit[1] ? 3'd1 : 3'd0;
    for (int p = 0; p < pair_beats; p++) begin
      expect_beats[id][p] = host_beat(decoded, p);
    end
    return id;
  endfunction

  // Drive one cycle's inputs
  int   push_id;
  logic blocked;
  logic ready;

  task automatic attempt_push(input int kind);
    blocked = 1'b1;
    if (!queue_room) begin
      retries[phase]++;
      return;
    end
    push_id = new_pair(kind);
    push_cycle[push_id] = cycle;
    pair_phase[push_id] = phase;
    pair_order.push_back(push_id);
    push_valid = 1'b1;
    push_tag = 8'(push_id % 128);
    push_addr = push_id;
    push_pair = inline_pair(as_read[push_id]);
  endtask

  task automatic push_expired(input int port);
    logic [7:0] tag;
    tag = 8'(128 + expired_count % 128);
    expired_count++;
    expire_valid[port] = 1'b1;
    expire_tags[8*port +: 8] = tag;
  endtask

  // Answer entry reads in order, no sooner than the latency and the interval allow
  task automatic drive_entry();
    entry_rsp_valid = 1'b0;
    entry_rsp_slot = '0;
    entry_rsp_data = '0;
    entry_rsp_error = 1'b0;
    if (entry_due.size() > 0 && entry_due[0] <= cycle) begin
      automatic int id = entry_id.pop_front();
      void'(entry_due.pop_front());
      entry_rsp_valid = 1'b1;
      entry_rsp_slot = 3'(entry_slot.pop_front());
      entry_rsp_data = page_entry(as_read[id]);
      entry_rsp_error = entry_error[id];
    end
  endtask

  // Check one cycle's outputs and follow the response stream
  task automatic check_cycle();
    logic retire;
    retire = 1'b0;

    // Mirror the expired-tag store, which judges room before this cycle's pop
    for (int port = 0; port < 2; port++) begin
      if (expire_valid[port]) begin
        if (expired_held < EXPIRED_DEPTH) begin
          expired_held++;
          expired_order.push_back(expire_tags[8*port +: 8]);
        end else begin
          expired_dropped++;
        end
      end
    end

    // Queue the entry read of a push
    if (read_valid != push_valid || (push_valid && read_addr != push_addr)) begin
      report_error("entry read does not follow the push");
    end
    if (read_valid) begin
      automatic int due = cycle + entry_latency;
      due = due < entry_last_due + entry_interval ? entry_last_due + entry_interval : due;
      entry_last_due = due;
      entry_id.push_back(read_addr);
      entry_slot.push_back(int'(read_slot));
      entry_due.push_back(due);
    end

    // A beat not taken stays put
    if (held_valid && (!queue_rsp_valid || queue_rsp_status != held_status || queue_rsp_tag != held_tag || queue_rsp_data != held_data)) begin
      report_error("beat changed before it was taken");
    end
    held_valid = queue_rsp_valid && !queue_rsp_taken;
    held_status = queue_rsp_status;
    held_tag = queue_rsp_tag;
    held_data = queue_rsp_data;

    if (queue_rsp_taken) begin
      if (rsp_beat == 0) begin
        if (queue_rsp_tag >= 8'd128) begin
          rsp_id = -1;
          if (expired_order.size() == 0 || expired_order[0] != queue_rsp_tag) begin
            report_error($sformatf("expired answer tag %0d out of order", queue_rsp_tag));
          end else begin
            void'(expired_order.pop_front());
          end
        end else if (pair_order.size() == 0 || 8'(pair_order[0] % 128) != queue_rsp_tag) begin
          report_error($sformatf("pair answer tag %0d out of order", queue_rsp_tag));
          rsp_id = -2;
        end else begin
          rsp_id = pair_order.pop_front();
        end
      end
      if (rsp_id == -1) begin
        if (queue_rsp_status != STATUS_UNCORRECTABLE || queue_rsp_data != '0) begin
          report_error("expired answer is not four zero beats, uncorrectable");
        end
      end else if (rsp_id >= 0) begin
        if (queue_rsp_tag != 8'(rsp_id % 128)) begin
          report_error("tag changed within a response");
        end
        if (queue_rsp_status != (expect_uncorrectable[rsp_id] ? STATUS_UNCORRECTABLE : STATUS_CORRECTED)) begin
          report_error($sformatf("pair %0d status %0d, expected %s", rsp_id, queue_rsp_status,
                       expect_uncorrectable[rsp_id] ? "uncorrectable" : "corrected"));
        end
        if (queue_rsp_data != expect_beats[rsp_id][rsp_beat]) begin
          report_error($sformatf("pair %0d beat %0d data differs", rsp_id, rsp_beat));
        end
      end
      rsp_beat = (rsp_beat + 1) % 4;
      retire = rsp_beat == 0;
    end

    // Count each final answer once, on its last beat
    if (retire && rsp_id >= 0) begin
      automatic int held = cycle - push_cycle[rsp_id];
      automatic int p = pair_phase[rsp_id];
      if (corrected_event != !expect_uncorrectable[rsp_id] || uncorrectable_event != expect_uncorrectable[rsp_id]
          || failed_device_event != expect_one_device[rsp_id] || (failed_device_event && failed_device != expect_device[rsp_id])) begin
        report_error($sformatf("pair %0d events %0b%0b%0b device %0d, expected %0b%0b%0b device %0d", rsp_id, corrected_event,
                     uncorrectable_event, failed_device_event, failed_device, !expect_uncorrectable[rsp_id],
                     expect_uncorrectable[rsp_id], expect_one_device[rsp_id], expect_device[rsp_id]));
      end
      occupancy_longest[p] = held > occupancy_longest[p] ? held : occupancy_longest[p];
      occupancy_total[p] += held;
      occupancy_count[p]++;
      if (p == FULL_RATE && !expect_uncorrectable[rsp_id] && occupancy_count[p] > 20) begin
        corrected_first = corrected_first < 0 ? cycle : corrected_first;
        corrected_last = cycle;
        corrected_in_window++;
      end
    end else if (retire && rsp_id == -1) begin
      expired_held--;
      if (corrected_event || !uncorrectable_event || failed_device_event) begin
        report_error("expired answer counted wrongly");
      end
    end else if (corrected_event || uncorrectable_event || failed_device_event) begin
      report_error("event without a final answer");
    end

  endtask

  // Run one phase for a number of cycles
  task automatic run(input int new_phase, input int cycles, input int pushes);
    int attempts;
    int pace;
    int burst_at;
    phase = new_phase;
    attempts = 0;
    pace = 0;
    burst_at = cycles / 2;
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #1;
      push_valid = 1'b0;
      push_tag = '0;
      push_addr = '0;
      push_pair = '0;
      expire_valid = '0;
      expire_tags = '0;
      blocked = 1'b0;
      ready = 1'b1;
      drive_entry();
      if (attempts < pushes) begin
        case (phase)
          ISOLATED: begin
            if (n % 200 == 0) begin
              attempt_push(attempts);
              attempts++;
            end
          end
          PACED: begin
            pace += DECODERS;
            if (pace >= 16) begin
              pace -= 16;
              attempt_push(DEVICE_FAIL);
              attempts++;
            end
          end
          FULL_RATE: begin
            if (n % 4 == 0) begin
              attempt_push(DEVICE_FAIL);
              attempts++;
            end
          end
          default: begin
            blocked = $urandom_range(0, 3) == 0;
            ready = $urandom_range(0, 9) < 7;
            if ($urandom_range(0, 5) == 0) begin
              attempt_push($urandom_range(0, 5));
              attempts++;
            end
            if ($urandom_range(0, 39) == 0) begin
              push_expired(0);
            end
            if ($urandom_range(0, 39) == 0) begin
              push_expired(1);
            end
          end
        endcase
      end

      // Overflow the expired-tag store once, with the host stalled
      if (phase == MIXED && n >= burst_at && n < burst_at + 40) begin
        ready = 1'b0;
        if (n < burst_at + 4) begin
          push_expired(0);
          push_expired(1);
        end
      end
      queue_rsp_taken = queue_rsp_valid && !blocked && ready;
      #7;
      check_cycle();
      cycle++;
    end
  endtask

  initial begin
    int seed;
    int phase_count;
    int phase_cycles [4];
    int phase_pushes [4];
    string phase_names [4];
    real interval;
    real target;
    int slot_cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("entry_latency=%d", entry_latency));
    void'($value$plusargs("entry_interval=%d", entry_interval));
    void'($urandom(seed));
    build_tables();
    if (encoder_faults() != 0) begin
      $fatal(1, "testbench encoder gives nonzero syndromes");
    end
    $display("sc_correction_queue_tb: %0d decoders, %0d slots, entry latency %0d, interval %0d, seed %0d",
             DECODERS, SLOTS, entry_latency, entry_interval, seed);
    push_valid = 1'b0;
    expire_valid = '0;
    queue_rsp_taken = 1'b0;
    entry_rsp_valid = 1'b0;
    repeat (4) @(posedge clk);
    #1 reset = 1'b0;

    phase_count = 4;
    phase_names = '{"isolated pairs, one of each kind", "pairs paced at 16/DECODERS cycles",
                    "every pair flagged, one every 4 cycles", "mixed pairs, expired tags, stalls"};
    phase_cycles = '{1300, 80 * 16 / DECODERS + 300, 4 * 200 + 300, 6000};
    phase_pushes = '{6, 80, 200, 800};
    for (int p = 0; p < phase_count; p++) begin
      $display("%s", phase_names[p]);
      run(p, phase_cycles[p], phase_pushes[p]);
    end

    if (pair_order.size() != 0 || expired_order.size() != 0) begin
      report_error($sformatf("%0d pair and %0d expired answers missing", pair_order.size(), expired_order.size()));
    end
    for (int p = 0; p < 4; p++) begin
      $display("phase %0d: %0d pairs answered, held %0d cycles on average, %0d at most, %0d retries", p, occupancy_count[p],
               occupancy_count[p] > 0 ? occupancy_total[p] / occupancy_count[p] : 0, occupancy_longest[p], retries[p]);
    end
    $display("expired answers %0d, dropped when full %0d", expired_count - expired_dropped, expired_dropped);

    // The host gets 4 beats of a corrected pair into the 3 free cycles of
    // every 4 at full rate, which bounds the interval at 16/3 cycles.
    interval = real'(corrected_last - corrected_first) / real'(corrected_in_window - 1);
    target = 16.0 / DECODERS > 16.0 / 3 ? 16.0 / DECODERS : 16.0 / 3;
    slot_cycles = occupancy_longest[PACED];
    $display("corrected pair interval at full rate: %0.2f cycles (16/%0d = %0.2f)", interval, DECODERS, 16.0 / DECODERS);
    $display("slot occupancy at the paced rate: %0d cycles, needing %0d slots", slot_cycles, (slot_cycles * DECODERS + 15) / 16);
    if (interval > target * 1.05) begin
      report_error("corrected pair interval misses its target");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

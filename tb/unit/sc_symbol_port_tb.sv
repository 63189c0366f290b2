// Check-symbol port unit testbench

module sc_symbol_port_tb;

  localparam int READ_SLOTS = 5;
  localparam int WRITE_CREDITS = 4;
  localparam int TRAFFIC_CYCLES = 4000;
  localparam int DRAIN_LIMIT = 2000;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int REPORT_EVERY = 1000;
  localparam int ADDRESSES = 12;
  localparam int BANK_INBOX = 3;

  logic clk_dfi = 1'b0;
  logic clk_par = 1'b0;
  logic phase = 1'b0;
  logic reset = 1'b1;
  logic rst_par_n = 1'b0;
  logic par_reset;
  logic par_reset_dfi;
  logic bank_reset;

  logic entry_valid = 1'b0;
  logic [31:0] entry_addr = '0;
  logic [7:0] entry_tag = '0;
  logic [127:0] entry_beat = '0;
  logic read_valid = 1'b0;
  logic [31:0] read_addr = '0;
  logic [2:0] read_slot = '0;
  logic entry_rsp_valid;
  logic [2:0] entry_rsp_slot;
  logic [255:0] entry_rsp_data;
  logic entry_rsp_error;
  logic page_ack_valid = 1'b0;
  logic [7:0] page_ack_tag = '0;
  logic host_wack_valid;
  logic [7:0] host_wack_tag;
  logic write_overflow;
  logic cs_reset;
  logic cs_req_valid;
  logic cs_req_write;
  logic [31:0] cs_req_addr;
  logic [127:0] cs_req_data;
  logic cs_req_last;
  logic cs_req_ready = 1'b0;
  logic cs_rsp_valid = 1'b0;
  logic cs_rsp_write = 1'b0;
  logic cs_rsp_error = 1'b0;
  logic [127:0] cs_rsp_data = '0;
  logic cs_rsp_last = 1'b0;

  sc_symbol_port #(
    .READ_SLOTS (READ_SLOTS)
  ) dut (
    .clk_dfi         (clk_dfi),
    .clk_par         (clk_par),
    .reset           (reset),
    .par_reset_dfi   (par_reset_dfi),
    .par_reset       (par_reset),
    .test_enable     (1'b0),
    .entry_valid     (entry_valid),
    .entry_addr      (entry_addr),
    .entry_tag       (entry_tag),
    .entry_beat      (entry_beat),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_slot       (read_slot),
    .entry_rsp_valid (entry_rsp_valid),
    .entry_rsp_slot  (entry_rsp_slot),
    .entry_rsp_data  (entry_rsp_data),
    .entry_rsp_error (entry_rsp_error),
    .page_ack_valid  (page_ack_valid),
    .page_ack_tag    (page_ack_tag),
    .host_wack_valid (host_wack_valid),
    .host_wack_tag   (host_wack_tag),
    .write_overflow  (write_overflow),
    .cs_reset        (cs_reset),
    .cs_req_valid    (cs_req_valid),
    .cs_req_write    (cs_req_write),
    .cs_req_addr     (cs_req_addr),
    .cs_req_data     (cs_req_data),
    .cs_req_last     (cs_req_last),
    .cs_req_ready    (cs_req_ready),
    .cs_rsp_valid    (cs_rsp_valid),
    .cs_rsp_write    (cs_rsp_write),
    .cs_rsp_error    (cs_rsp_error),
    .cs_rsp_data     (cs_rsp_data),
    .cs_rsp_last     (cs_rsp_last)
  );

  // Clocks, with clk_par divided from clk_dfi as on the block
  // A sync pulse holds clk_par low for one more cycle when it would rise, as
  // an out-of-phase dfi_sync does. phase marks the cycles that start with a
  // clk_par edge, for the checks.
  bit sync_pulse = 1'b0;
  int stretches = 0;

  always #500 clk_dfi = ~clk_dfi;

  always @(posedge clk_dfi) begin
    if (sync_pulse && !clk_par) begin
      clk_par <= 1'b0;
      phase <= 1'b0;
      stretches++;
    end else begin
      clk_par <= ~clk_par;
      phase <= ~clk_par;
    end
  end

  // Synchronize rst_par_n for the partition and for the bank
  reset_sync u_par_sync (
    .clk   (clk_par),
    .rst_n (rst_par_n),
    .reset (par_reset)
  );

  reset_sync u_par_dfi_sync (
    .clk   (clk_dfi),
    .rst_n (rst_par_n),
    .reset (par_reset_dfi)
  );

  reset_sync u_bank_sync (
    .clk   (clk_par),
    .rst_n (rst_par_n),
    .reset (bank_reset)
  );

  // Requests in creation order
  typedef struct {
    bit           write;
    logic [31:0]  addr;
    logic [7:0]   tag;
    logic [255:0] data;
    logic [2:0]   slot;
    bit           received;
  } request_t;

  request_t requests [int];
  int open_requests [$];
  int next_id = 0;

  // Responses as the bank last sent them, by request
  logic [255:0] sent_data [int];
  bit sent_error [int];

  int cycle = 0;
  int errors = 0;
  int writes_acknowledged = 0;
  int reads_answered = 0;
  int page_acks_seen = 0;
  int page_acks_sent = 0;
  int resends = 0;
  int dropped_halves = 0;
  int overflows_seen = 0;
  int writes_open = 0;
  bit slot_busy [READ_SLOTS];
  bit overflow_created = 1'b0;
  bit expect_overflow = 1'b0;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Bank model
  bit bank_stall = 1'b0;
  bit bank_slow_second = 1'b0;
  bit bank_restart = 1'b1;
  int bank_next_id = 0;
  int bank_hold = 0;
  int bank_inbox [$];
  bit bank_busy = 1'b0;
  int bank_wait = 0;
  int bank_beats_left = 0;
  int bank_id = 0;
  bit bank_half = 1'b0;
  logic [127:0] bank_first_data;
  logic [31:0] bank_first_addr;
  logic [255:0] bank_memory [logic [31:0]];
  bit bank_sending_first = 1'b0;

  function automatic logic [255:0] unwritten_entry(input logic [31:0] addr);
    return {8{addr ^ 32'h5EC0_0000}};
  endfunction

  // Match a whole request to the oldest unanswered one after a restart, else
  // to the one after the last
  task automatic bank_take_request(input bit write, input logic [31:0] addr, input logic [255:0] data);
    int expected;
    if (bank_restart) begin
      if (open_requests.size() == 0) begin
        report_error("bank received a request with none open");
        return;
      end
      expected = open_requests[0];
      bank_restart = 1'b0;
    end else begin
      expected = bank_next_id;
    end
    if (!requests.exists(expected)) begin
      report_error($sformatf("bank expected request %0d, which does not exist", expected));
      return;
    end
    if (requests[expected].write != write || requests[expected].addr != addr
        || (write && requests[expected].data != data)) begin
      report_error($sformatf("bank received write=%0b addr %h, expected request %0d write=%0b addr %h",
                             write, addr, expected, requests[expected].write, requests[expected].addr));
    end
    if (requests[expected].received) begin
      resends++;
    end
    requests[expected].received = 1'b1;
    bank_next_id = expected + 1;
    bank_inbox.push_back(expected);
    if (write) begin
      bank_memory[addr] = data;
    end
  endtask

  always @(posedge clk_par) begin
    cs_rsp_valid <= 1'b0;
    bank_sending_first = 1'b0;
    if (bank_reset) begin
      bank_inbox.delete();
      bank_busy = 1'b0;
      bank_half = 1'b0;
      bank_restart = 1'b1;
      bank_hold = 12;
      bank_memory.delete();
      cs_req_ready <= 1'b0;
    end else if (cs_reset) begin
      bank_inbox.delete();
      bank_busy = 1'b0;
      bank_half = 1'b0;
      bank_restart = 1'b1;
      cs_req_ready <= 1'b0;
    end else begin

      // Take a request beat
      if (cs_req_valid && cs_req_ready) begin
        if (!cs_req_write) begin
          if (bank_half || !cs_req_last || cs_req_data != '0) begin
            report_error("malformed entry read");
          end
          bank_take_request(1'b0, cs_req_addr, '0);
        end else if (!bank_half) begin
          if (cs_req_last) begin
            report_error("write entry with last on its first beat");
          end
          bank_half = 1'b1;
          bank_first_data = cs_req_data;
          bank_first_addr = cs_req_addr;
        end else begin
          if (!cs_req_last || cs_req_addr != bank_first_addr) begin
            report_error("write entry second beat without last or with another address");
          end
          bank_half = 1'b0;
          bank_take_request(1'b1, cs_req_addr, {cs_req_data, bank_first_data});
        end
      end

      // Answer the requests in order
      if (!bank_busy && bank_inbox.size() != 0) begin
        bank_id = bank_inbox.pop_front();
        bank_busy = 1'b1;
        bank_wait = $urandom_range(4, 0);
      end
      if (bank_busy && bank_beats_left == 0) begin
        if (bank_wait > 0) begin
          bank_wait--;
        end else if (requests[bank_id].write) begin
          cs_rsp_valid <= 1'b1;
          cs_rsp_write <= 1'b1;
          cs_rsp_last <= 1'b1;
          cs_rsp_error <= 1'b0;
          cs_rsp_data <= 128'($urandom);
          bank_busy = 1'b0;
        end else begin
          automatic logic [31:0] addr = requests[bank_id].addr;
          if (bank_memory.exists(addr)) begin
            sent_data[bank_id] = bank_memory[addr];
            sent_error[bank_id] = 1'b0;
          end else begin
            sent_data[bank_id] = unwritten_entry(addr);
            sent_error[bank_id] = addr[2:0] == 3'd7;
          end
          cs_rsp_valid <= 1'b1;
          cs_rsp_write <= 1'b0;
          cs_rsp_last <= 1'b0;
          cs_rsp_error <= sent_error[bank_id];
          cs_rsp_data <= sent_data[bank_id][127:0];
          bank_sending_first = 1'b1;
          bank_beats_left = 1;
          bank_wait = bank_slow_second ? 8 : $urandom_range(1, 0);
        end
      end else if (bank_busy) begin
        if (bank_wait > 0) begin
          bank_wait--;
        end else begin
          cs_rsp_valid <= 1'b1;
          cs_rsp_write <= 1'b0;
          cs_rsp_last <= 1'b1;
          cs_rsp_error <= sent_error[bank_id];
          cs_rsp_data <= sent_data[bank_id][255:128];
          bank_beats_left = 0;
          bank_busy = 1'b0;
        end
      end

      // Stall at random, and while the inbox is full
      if (bank_hold > 0) begin
        bank_hold--;
      end
      cs_req_ready <= bank_inbox.size() < BANK_INBOX && bank_hold == 0 && !bank_stall && $urandom_range(3, 0) != 0;
    end
    if (bank_reset || cs_reset) begin
      if (bank_beats_left != 0) begin
        dropped_halves++;
      end
      bank_beats_left = 0;
    end
  end

  // Check outputs at the clk_dfi edge that samples them
  logic [162:0] last_request;
  logic last_reset = 1'b1;
  int reset_quiet = 2;

  always @(posedge clk_dfi) begin

    // Launch rule and cs_reset
    if ({cs_req_valid, cs_req_write, cs_req_addr, cs_req_data, cs_req_last} !== last_request
        && phase && reset_quiet == 0) begin
      report_error("cs_req changed at an edge that starts a phase = 1 cycle");
    end
    last_request = {cs_req_valid, cs_req_write, cs_req_addr, cs_req_data, cs_req_last};
    if (cycle > 0 && cs_reset !== last_reset) begin
      report_error("cs_reset is not reset delayed by one cycle");
    end
    last_reset = reset;
    reset_quiet = reset ? 2 : (reset_quiet > 0 ? reset_quiet - 1 : 0);

    // Write acknowledgements
    if (page_ack_valid) begin
      if (host_wack_valid !== 1'b1 || host_wack_tag !== page_ack_tag) begin
        report_error($sformatf("page acknowledgement %h not passed in its cycle", page_ack_tag));
      end else begin
        page_acks_seen++;
      end
    end else if (host_wack_valid === 1'b1) begin
      if (open_requests.size() == 0 || !requests[open_requests[0]].write) begin
        report_error($sformatf("write acknowledgement %h with no write at the head", host_wack_tag));
      end else begin
        automatic int id = open_requests.pop_front();
        if (host_wack_tag !== requests[id].tag) begin
          report_error($sformatf("write %0d acknowledged with tag %h, expected %h", id, host_wack_tag, requests[id].tag));
        end
        writes_open--;
        writes_acknowledged++;
      end
    end else if (cycle > 0 && host_wack_valid !== 1'b0) begin
      report_error("host_wack_valid unknown");
    end

    // Entry responses
    if (entry_rsp_valid === 1'b1) begin
      if (open_requests.size() == 0 || requests[open_requests[0]].write) begin
        report_error("entry response with no entry read at the head");
      end else begin
        automatic int id = open_requests.pop_front();
        if (entry_rsp_slot !== requests[id].slot) begin
          report_error($sformatf("read %0d answered on slot %0d, expected %0d", id, entry_rsp_slot, requests[id].slot));
        end
        if (entry_rsp_data !== sent_data[id] || entry_rsp_error !== sent_error[id]) begin
          report_error($sformatf("read %0d answered with data %h error %b, bank sent %h error %b",
                                 id, entry_rsp_data, entry_rsp_error, sent_data[id], sent_error[id]));
        end
        slot_busy[entry_rsp_slot] = 1'b0;
        reads_answered++;
      end
    end else if (cycle > 0 && entry_rsp_valid !== 1'b0) begin
      report_error("entry_rsp_valid unknown");
    end

    // Overflow pulses
    if (cycle > 0 && write_overflow !== expect_overflow) begin
      report_error($sformatf("write_overflow %b, expected %b", write_overflow, expect_overflow));
    end
    if (write_overflow === 1'b1) begin
      overflows_seen++;
    end
    expect_overflow = overflow_created;
    overflow_created = 1'b0;

    // Forget everything a reset in this cycle empties
    if (reset) begin
      open_requests.delete();
      writes_open = 0;
      for (int s = 0; s < READ_SLOTS; s++) begin
        slot_busy[s] = 1'b0;
      end
    end
    cycle++;
  end

  // Driver
  int last_entry_cycle = -8;
  int last_read_cycle = -8;
  int last_page_cycle = -8;
  logic [7:0] next_tag = 8'h00;
  int stretch_rate = 0;

  function automatic logic [31:0] pick_addr();
    return 32'h0100_0000 + 32'($urandom_range(ADDRESSES - 1, 0)) * 32'h1234_5679;
  endfunction

  function automatic logic [255:0] random_entry();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Create a write entry in this cycle, its second half following in the next
  logic [255:0] entry_data;
  bit entry_high_due = 1'b0;

  task automatic create_write(input bit over_credit);
    entry_valid = 1'b1;
    entry_addr = pick_addr();
    entry_tag = next_tag;
    entry_data = random_entry();
    entry_beat = entry_data[127:0];
    entry_high_due = 1'b1;
    next_tag++;
    last_entry_cycle = cycle;
    if (over_credit) begin
      overflow_created = 1'b1;
    end else begin
      requests[next_id] = '{write: 1'b1, addr: entry_addr, tag: entry_tag, data: entry_data, slot: 3'd0, received: 1'b0};
      open_requests.push_back(next_id);
      next_id++;
      writes_open++;
    end
  endtask

  // Create an entry read in this cycle, after any write of the same cycle
  task automatic create_read();
    int slot;
    slot = -1;
    for (int s = 0; s < READ_SLOTS; s++) begin
      if (!slot_busy[s] && slot < 0) begin
        slot = s;
      end
    end
    if (slot < 0) begin
      return;
    end
    slot_busy[slot] = 1'b1;
    read_valid = 1'b1;
    read_addr = pick_addr();
    read_slot = 3'(slot);
    last_read_cycle = cycle;
    requests[next_id] = '{write: 1'b0, addr: read_addr, tag: 8'h00, data: '0, slot: read_slot, received: 1'b0};
    open_requests.push_back(next_id);
    next_id++;
  endtask

  // Drive one cycle of random traffic, on top of what was created for it
  task automatic drive_cycle(input bit quiet);
    if (!quiet) begin
      if (cycle - last_entry_cycle >= 4 && writes_open < WRITE_CREDITS && $urandom_range(5, 0) == 0) begin
        create_write(1'b0);
      end
      if (cycle - last_read_cycle >= 4 && $urandom_range(5, 0) == 0) begin
        create_read();
      end
      if (cycle - last_page_cycle >= 4 && $urandom_range(7, 0) == 0) begin
        page_ack_valid = 1'b1;
        page_ack_tag = 8'($urandom);
        last_page_cycle = cycle;
        page_acks_sent++;
      end
    end
    sync_pulse = stretch_rate != 0 && $urandom_range(stretch_rate - 1, 0) == 0;
    @(negedge clk_dfi);
    sync_pulse = 1'b0;
    entry_valid = 1'b0;
    read_valid = 1'b0;
    page_ack_valid = 1'b0;
    entry_beat = entry_high_due ? entry_data[255:128] : {$urandom, $urandom, $urandom, $urandom};
    entry_high_due = 1'b0;
    read_slot = 3'($urandom);
  endtask

  task automatic run_traffic(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      drive_cycle(1'b0);
      if ((n + 1) % REPORT_EVERY == 0) begin
        $display("cycle %0d: %0d writes acknowledged, %0d reads answered, %0d open, %0d errors",
                 cycle, writes_acknowledged, reads_answered, open_requests.size(), errors);
      end
    end
  endtask

  // Stop a run that waits for traffic that never comes
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_dfi);
    report_error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (6) @(negedge clk_dfi);
    if (cs_req_valid !== 1'b0 || entry_rsp_valid !== 1'b0 || host_wack_valid !== 1'b0 || write_overflow !== 1'b0) begin
      report_error("outputs not idle in reset");
    end
    rst_par_n = 1'b1;
    repeat (8) @(negedge clk_dfi);

    // Start with a write and a read in the first cycle after reset
    reset = 1'b0;
    $display("traffic from the first cycle after reset");
    create_write(1'b0);
    create_read();
    drive_cycle(1'b1);
    run_traffic(TRAFFIC_CYCLES);

    // Stretch clk_par now and then, as out-of-phase dfi_sync pulses do
    $display("traffic with clk_par stretched by sync pulses");
    stretch_rate = 16;
    run_traffic(TRAFFIC_CYCLES / 2);
    stretch_rate = 0;
    $display("clk_par stretched %0d times", stretches);

    // Fill the write entries with the bank stalled, then send one more
    $display("write over credit with the bank stalled");
    bank_stall = 1'b1;
    repeat (60) drive_cycle(1'b1);
    while (writes_open < WRITE_CREDITS) begin
      create_write(1'b0);
      repeat (4) drive_cycle(1'b1);
    end
    repeat (8) drive_cycle(1'b1);
    create_write(1'b1);
    drive_cycle(1'b1);
    repeat (4) drive_cycle(1'b1);
    bank_stall = 1'b0;
    run_traffic(200);

    // Reset clk_par between the two beats of an entry read
    $display("clk_par reset between the beats of an entry response");
    while (open_requests.size() < 4) begin
      drive_cycle(1'b0);
    end
    bank_slow_second = 1'b1;
    while (!bank_sending_first) begin
      drive_cycle(1'b0);
    end
    drive_cycle(1'b0);
    rst_par_n = 1'b0;
    repeat (6) drive_cycle(1'b0);
    rst_par_n = 1'b1;
    bank_slow_second = 1'b0;
    while (par_reset_dfi) begin
      drive_cycle(1'b0);
    end
    $display("clk_par reset over with %0d requests open", open_requests.size());
    if (writes_open < WRITE_CREDITS) begin
      create_write(1'b0);
    end
    create_read();
    drive_cycle(1'b1);
    run_traffic(TRAFFIC_CYCLES);

    // Reset clk_dfi in mid-traffic and start again in the first cycle after
    $display("clk_dfi reset with %0d requests open", open_requests.size());
    reset = 1'b1;
    repeat (20) drive_cycle(1'b1);
    reset = 1'b0;
    create_write(1'b0);
    create_read();
    drive_cycle(1'b1);
    run_traffic(TRAFFIC_CYCLES);

    // Drain
    for (int n = 0; n < DRAIN_LIMIT && open_requests.size() != 0; n++) begin
      drive_cycle(1'b1);
    end
    repeat (10) drive_cycle(1'b1);
    if (open_requests.size() != 0) begin
      report_error($sformatf("%0d requests never answered", open_requests.size()));
    end
    if (page_acks_seen != page_acks_sent) begin
      report_error($sformatf("%0d of %0d page acknowledgements passed", page_acks_seen, page_acks_sent));
    end
    if (resends < 2 || dropped_halves == 0 || overflows_seen != 1 || stretches < 50) begin
      report_error($sformatf("%0d resends, %0d dropped half responses, %0d overflows, %0d stretches",
                             resends, dropped_halves, overflows_seen, stretches));
    end
    $display("%0d writes acknowledged, %0d reads answered, %0d page acknowledgements, %0d resends, %0d half responses dropped",
             writes_acknowledged, reads_answered, page_acks_seen, resends, dropped_halves);
    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0 && writes_acknowledged > 500 && reads_answered > 500) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

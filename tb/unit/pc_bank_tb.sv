// Parity-cache bank testbench

module pc_bank_tb;

  localparam int BANKS = 8;
  localparam int BANK = 5;
  localparam int CREDITS = 4;
  localparam int READ_SLOTS = 5;
  localparam int HOLD_CYCLES = 8;

  // Clock and reset
  logic clk = 1'b0;
  logic reset;
  longint unsigned cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bank ports
  logic         cs_reset;
  logic         cs_req_valid;
  logic         cs_req_write;
  logic [31:0]  cs_req_addr;
  logic [127:0] cs_req_data;
  logic         cs_req_last;
  logic         cs_req_ready;
  logic         cs_rsp_valid;
  logic         cs_rsp_write;
  logic         cs_rsp_error;
  logic [127:0] cs_rsp_data;
  logic         cs_rsp_last;
  logic         flush_start;
  logic         flush_busy;
  logic         dirty_present;
  logic         bank_fetch_valid;
  logic [31:0]  bank_fetch_addr;
  logic         bank_victim_valid;
  logic [31:0]  bank_victim_addr;
  logic [255:0] bank_victim_data;

  // Fetcher and writeback arrays, only BANK in use
  logic [BANKS-1:0]        fetch_valid;
  logic [BANKS-1:0][31:0]  fetch_addr;
  logic [BANKS-1:0]        fetch_ready;
  logic [BANKS-1:0]        fill_valid;
  logic                    fill_error;
  logic [255:0]            fill_data;
  logic [BANKS-1:0]        victim_valid;
  logic [BANKS-1:0][31:0]  victim_addr;
  logic [BANKS-1:0][255:0] victim_data;
  logic [BANKS-1:0]        victim_ready;
  logic [BANKS-1:0]        writeback_pending;
  logic [29:0]             fetch_page;
  logic                    page_pending;

  // Internal request ports
  logic         fetch_req_valid;
  logic         fetch_req_ready;
  logic [2:0]   fetch_req_bank;
  logic [31:0]  fetch_req_addr;
  logic         wb_req_valid;
  logic         wb_req_ready;
  logic [2:0]   wb_req_bank;
  logic [31:0]  wb_req_addr;
  logic [127:0] wb_req_data;
  logic         wb_req_last;

  // Scheduler ports
  logic         sched_req_valid;
  logic         sched_req_ready;
  logic         sched_req_write;
  logic [2:0]   sched_req_bank;
  logic [31:0]  sched_req_addr;
  logic [127:0] sched_req_data;
  logic         sched_req_last;
  logic         sched_rsp_valid;
  logic [2:0]   sched_rsp_bank;
  logic         sched_rsp_error;
  logic [127:0] sched_rsp_data;
  logic         sched_rsp_last;

  always_comb begin
    fetch_valid = '0;
    fetch_addr = '0;
    victim_valid = '0;
    victim_addr = '0;
    victim_data = '0;
    fetch_valid[BANK] = bank_fetch_valid;
    fetch_addr[BANK] = bank_fetch_addr;
    victim_valid[BANK] = bank_victim_valid;
    victim_addr[BANK] = bank_victim_addr;
    victim_data[BANK] = bank_victim_data;
  end

  pc_bank u_bank (
    .clk               (clk),
    .reset             (reset),
    .scan_mode         (1'b0),
    .cs_reset          (cs_reset),
    .cs_req_valid      (cs_req_valid),
    .cs_req_write      (cs_req_write),
    .cs_req_addr       (cs_req_addr),
    .cs_req_data       (cs_req_data),
    .cs_req_last       (cs_req_last),
    .cs_req_ready      (cs_req_ready),
    .cs_rsp_valid      (cs_rsp_valid),
    .cs_rsp_write      (cs_rsp_write),
    .cs_rsp_error      (cs_rsp_error),
    .cs_rsp_data       (cs_rsp_data),
    .cs_rsp_last       (cs_rsp_last),
    .flush_start       (flush_start),
    .flush_busy        (flush_busy),
    .dirty_present     (dirty_present),
    .fetch_valid       (bank_fetch_valid),
    .fetch_addr        (bank_fetch_addr),
    .fetch_ready       (fetch_ready[BANK]),
    .fill_valid        (fill_valid[BANK]),
    .fill_error        (fill_error),
    .fill_data         (fill_data),
    .victim_valid      (bank_victim_valid),
    .victim_addr       (bank_victim_addr),
    .victim_data       (bank_victim_data),
    .victim_ready      (victim_ready[BANK]),
    .writeback_pending (writeback_pending[BANK])
  );

  pc_fetcher u_fetcher (
    .clk             (clk),
    .reset           (reset),
    .fetch_valid     (fetch_valid),
    .fetch_addr      (fetch_addr),
    .fetch_ready     (fetch_ready),
    .fill_valid      (fill_valid),
    .fill_error      (fill_error),
    .fill_data       (fill_data),
    .fetch_page      (fetch_page),
    .page_pending    (page_pending),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_bank  (fetch_req_bank),
    .fetch_req_addr  (fetch_req_addr),
    .sched_rsp_valid (sched_rsp_valid),
    .sched_rsp_bank  (sched_rsp_bank),
    .sched_rsp_error (sched_rsp_error),
    .sched_rsp_data  (sched_rsp_data),
    .sched_rsp_last  (sched_rsp_last)
  );

  pc_writeback u_writeback (
    .clk               (clk),
    .reset             (reset),
    .victim_valid      (victim_valid),
    .victim_addr       (victim_addr),
    .victim_data       (victim_data),
    .victim_ready      (victim_ready),
    .writeback_pending (writeback_pending),
    .fetch_page        (fetch_page),
    .page_pending      (page_pending),
    .wb_req_valid      (wb_req_valid),
    .wb_req_ready      (wb_req_ready),
    .wb_req_bank       (wb_req_bank),
    .wb_req_addr       (wb_req_addr),
    .wb_req_data       (wb_req_data),
    .wb_req_last       (wb_req_last)
  );

  pc_sched_port u_port (
    .clk             (clk),
    .reset           (reset),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_bank  (fetch_req_bank),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_ready (fetch_req_ready),
    .wb_req_valid    (wb_req_valid),
    .wb_req_bank     (wb_req_bank),
    .wb_req_addr     (wb_req_addr),
    .wb_req_data     (wb_req_data),
    .wb_req_last     (wb_req_last),
    .wb_req_ready    (wb_req_ready),
    .sched_req_valid (sched_req_valid),
    .sched_req_ready (sched_req_ready),
    .sched_req_write (sched_req_write),
    .sched_req_bank  (sched_req_bank),
    .sched_req_addr  (sched_req_addr),
    .sched_req_data  (sched_req_data),
    .sched_req_last  (sched_req_last)
  );

  // Error accounting
  int errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Symbols held below the cache, and the newest symbols written
  bit [255:0] mem [bit [31:0]];
  bit [255:0] expect_data [bit [31:0]];
  bit [255:0] rewrite_data [bit [31:0]];

  function automatic bit [255:0] initial_entry(bit [31:0] addr);
    return {8{addr ^ 32'h5A3C_96E1}} ^ {addr, 224'd0};
  endfunction

  function automatic bit [255:0] mem_get(bit [31:0] addr);
    return mem.exists(addr) ? mem[addr] : initial_entry(addr);
  endfunction

  function automatic bit [255:0] expect_get(bit [31:0] addr);
    return expect_data.exists(addr) ? expect_data[addr] : initial_entry(addr);
  endfunction

  function automatic bit [255:0] random_entry();
    bit [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  // Partition model: one in-order queue of write entries and entry reads
  typedef struct {
    bit         write;
    bit [31:0]  addr;
    bit [255:0] data;
    int         beats;
    bit         half;
    bit [127:0] low;
    bit         low_error;
  } entry_t;

  entry_t queue [$];
  bit in_dfi_reset = 1'b0;
  int hold_count = 0;
  int acks = 0;
  int entries_read = 0;
  int error_reads = 0;

  function automatic int writes_queued();
    int count = 0;
    foreach (queue[i]) begin
      count += queue[i].write;
    end
    return count;
  endfunction

  function automatic int reads_queued();
    return queue.size() - writes_queued();
  endfunction

  function automatic bit read_open(bit [31:0] addr);
    foreach (queue[i]) begin
      if (!queue[i].write && queue[i].addr == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit write_queued(bit [31:0] addr);
    foreach (queue[i]) begin
      if (queue[i].write && queue[i].addr == addr) begin
        return 1'b1;
      end
    end
    return rewrite_data.exists(addr);
  endfunction

  // Scheduler model state
  typedef struct {
    bit [2:0]   bank;
    bit [31:0]  addr;
    bit [255:0] data;
    bit         error;
    longint     due;
  } fetch_t;

  fetch_t pending [$];
  bit error_addr [bit [31:0]];
  int ready_mode = 0;
  int ready_percent = 100;
  int latency_min = 3;
  int latency_max = 8;
  bit keep_fetch_over_reset = 1'b0;
  bit stale_expected = 1'b0;
  bit response_beat1 = 1'b0;
  fetch_t response_current;
  bit writeback_half = 1'b0;
  bit [31:0] writeback_addr;
  bit [127:0] writeback_low;
  int fetches = 0;
  int writebacks = 0;
  int page_waits = 0;

  // Victims handed over and not yet issued, oldest first
  typedef struct {
    bit [31:0]  addr;
    bit [255:0] data;
  } victim_t;

  victim_t shadow [$];

  // Responses, checked at the partition
  always @(posedge clk) begin
    if (!reset && cs_rsp_valid && !in_dfi_reset) begin
      if (queue.size() == 0) begin
        fail("response with no request waiting for it");
      end else if (queue[0].beats != (queue[0].write ? 2 : 1)) begin
        fail("response before its request was sent");
      end else if (cs_rsp_write) begin
        if (!queue[0].write) begin
          fail($sformatf("acknowledgement where entry data of %h was expected", queue[0].addr));
        end else if (!cs_rsp_last) begin
          fail("acknowledgement without last");
        end else begin
          acks++;
          void'(queue.pop_front());
        end
      end else if (queue[0].write) begin
        fail($sformatf("entry data where the acknowledgement of %h was expected", queue[0].addr));
      end else if (!cs_rsp_last) begin
        if (queue[0].half) begin
          fail("two entry beats 0 in a row");
        end
        queue[0].half = 1'b1;
        queue[0].low = cs_rsp_data;
        queue[0].low_error = cs_rsp_error;
      end else begin
        if (!queue[0].half) begin
          fail("entry beat 1 without beat 0");
        end else if (queue[0].low_error != cs_rsp_error) begin
          fail("error flag differs between the entry beats");
        end else if (cs_rsp_error) begin
          error_reads++;
          if (!error_addr.exists(queue[0].addr)) begin
            fail($sformatf("entry read of %h answered with error", queue[0].addr));
          end
        end else if ({cs_rsp_data, queue[0].low} != queue[0].data) begin
          fail($sformatf("entry read of %h returned %h, newest is %h", queue[0].addr,
                         {cs_rsp_data, queue[0].low}, queue[0].data));
        end
        entries_read++;
        void'(queue.pop_front());
      end
    end
  end

  // Request beats, in queue order
  always @(posedge clk) begin
    int index;
    if (!reset && cs_req_valid && cs_req_ready) begin
      index = -1;
      foreach (queue[i]) begin
        if (index < 0 && queue[i].beats < (queue[i].write ? 2 : 1)) begin
          index = i;
        end
      end
      if (index < 0) begin
        fail("beat transferred with nothing to send");
      end else begin
        queue[index].beats++;
      end
    end

    index = -1;
    if (!in_dfi_reset) begin
      foreach (queue[i]) begin
        if (index < 0 && queue[i].beats < (queue[i].write ? 2 : 1)) begin
          index = i;
        end
      end
    end
    if (index < 0) begin
      cs_req_valid = 1'b0;
      cs_req_write <= 1'b0;
      cs_req_addr <= '0;
      cs_req_data <= '0;
      cs_req_last <= 1'b0;
    end else begin
      cs_req_valid = 1'b1;
      cs_req_write <= queue[index].write;
      cs_req_addr <= queue[index].addr;
      if (!queue[index].write) begin
        cs_req_data <= '0;
        cs_req_last <= 1'b1;
      end else if (queue[index].beats == 0) begin
        cs_req_data <= queue[index].data[127:0];
        cs_req_last <= 1'b0;
      end else begin
        cs_req_data <= queue[index].data[255:128];
        cs_req_last <= 1'b1;
      end
    end
  end

  // Writeback hand-offs, watched for order
  always @(posedge clk) begin
    if (!reset && bank_victim_valid && victim_ready[BANK]) begin
      shadow.push_back('{addr: bank_victim_addr, data: bank_victim_data});
    end
  end

  // Scheduler: requests
  always @(posedge clk) begin
    if (reset) begin
      writeback_half = 1'b0;
    end else if (sched_req_valid && sched_req_ready) begin
      if (sched_req_bank != 3'(BANK)) begin
        fail($sformatf("scheduler request for bank %0d", sched_req_bank));
      end
      if (sched_req_write) begin
        if (!writeback_half) begin
          if (sched_req_last) begin
            fail("one-beat writeback");
          end
          writeback_half = 1'b1;
          writeback_addr = sched_req_addr;
          writeback_low = sched_req_data;
        end else begin
          if (!sched_req_last || sched_req_addr != writeback_addr) begin
            fail("writeback beat 1 does not match beat 0");
          end
          writeback_half = 1'b0;
          if (shadow.size() == 0) begin
            fail($sformatf("writeback of %h that no victim explains", sched_req_addr));
          end else if (shadow[0].addr != sched_req_addr || shadow[0].data != {sched_req_data, writeback_low}) begin
            fail($sformatf("writeback of %h out of order or with other symbols", sched_req_addr));
          end else begin
            void'(shadow.pop_front());
          end
          mem[sched_req_addr] = {sched_req_data, writeback_low};
          writebacks++;
        end
      end else begin
        if (writeback_half) begin
          fail("fetch between the beats of a writeback");
        end
        if (!sched_req_last) begin
          fail("fetch without last");
        end
        foreach (shadow[i]) begin
          if (shadow[i].addr[31:2] == sched_req_addr[31:2]) begin
            fail($sformatf("fetch of %h passes the writeback of %h", sched_req_addr, shadow[i].addr));
          end
        end
        foreach (pending[i]) begin
          if (pending[i].bank == sched_req_bank && !stale_expected) begin
            fail("second fetch of one bank outstanding");
          end
        end
        if (response_beat1 && response_current.bank == sched_req_bank) begin
          fail("second fetch of one bank outstanding");
        end
        pending.push_back('{bank: sched_req_bank, addr: sched_req_addr, data: mem_get(sched_req_addr),
                            error: error_addr.exists(sched_req_addr),
                            due: longint'(cycle) + longint'($urandom_range(latency_max, latency_min))});
        fetches++;
      end
    end
  end

  // Oldest fetch whose latency has passed, answered first
  function automatic int due_index();
    int found = -1;
    foreach (pending[i]) begin
      if (found < 0 && pending[i].due <= longint'(cycle)) begin
        found = i;
      end
    end
    return found;
  endfunction

  // Scheduler: ready and responses
  always @(posedge clk) begin
    if (ready_mode == 0) begin
      sched_req_ready <= 1'b1;
    end else if (ready_mode == 1) begin
      sched_req_ready <= ($urandom_range(99) < ready_percent);
    end else begin
      sched_req_ready <= 1'b0;
    end

    sched_rsp_valid <= 1'b0;
    sched_rsp_bank <= '0;
    sched_rsp_error <= 1'b0;
    sched_rsp_data <= '0;
    sched_rsp_last <= 1'b0;
    if (reset && !keep_fetch_over_reset) begin
      pending.delete();
      response_beat1 = 1'b0;
    end else if (!reset) begin
      if (response_beat1) begin
        sched_rsp_valid <= 1'b1;
        sched_rsp_bank <= response_current.bank;
        sched_rsp_error <= response_current.error;
        sched_rsp_data <= response_current.error ? 128'd0 : response_current.data[255:128];
        sched_rsp_last <= 1'b1;
        response_beat1 = 1'b0;
      end else if (due_index() >= 0) begin
        response_current = pending[due_index()];
        pending.delete(due_index());
        sched_rsp_valid <= 1'b1;
        sched_rsp_bank <= response_current.bank;
        sched_rsp_error <= response_current.error;
        sched_rsp_data <= response_current.error ? 128'd0 : response_current.data[127:0];
        response_beat1 = 1'b1;
      end
    end
  end

  // Count fetches held back by a buffered writeback
  always @(posedge clk) begin
    if (!reset && u_fetcher.slot_valid && !u_fetcher.slot_presented && page_pending) begin
      page_waits++;
    end
  end

  // Pipeline events reached
  int seen_victim_write = 0;
  int seen_victim_read = 0;
  int seen_victim_flush = 0;
  int seen_dropped = 0;
  int seen_replay = 0;
  int seen_queue_full = 0;
  int seen_half_during_fetch = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (bank_victim_valid && victim_ready[BANK]) begin
        if (u_bank.op_flush) begin
          seen_victim_flush++;
        end else if (u_bank.request_write) begin
          seen_victim_write++;
        end else begin
          seen_victim_read++;
        end
      end
      seen_dropped += int'(u_bank.dropped);
      seen_replay += int'(u_bank.replay);
      seen_queue_full += int'(u_bank.beat_count == 2'd2);
      seen_half_during_fetch += int'(u_bank.head_valid && u_bank.head_write && bank_fetch_valid);
    end
  end

  // Port rules checked every cycle
  always @(posedge clk) begin
    if (!reset) begin
      if (sched_req_valid && !sched_req_write && page_pending && !u_fetcher.slot_presented) begin
        fail("fetch presented while its page pair waits in the writeback buffer");
      end
      if (in_dfi_reset && hold_count > 3 && cs_rsp_valid) begin
        fail("response while the partition is in reset");
      end
    end
  end

  // Controller tasks

  // Step past the next edge, so that the tasks never race the clocked blocks
  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic wait_for(string what, int limit);
    int waited = 0;
    while (!(queue.size() == 0) && waited < limit) begin
      tick();
      waited++;
    end
    if (queue.size() != 0) begin
      fail($sformatf("%s: %0d requests still unanswered after %0d cycles", what, queue.size(), limit));
    end
  endtask

  task automatic write_pair(bit [31:0] addr, bit [255:0] data);
    int waited = 0;
    while ((writes_queued() >= CREDITS || read_open(addr) || in_dfi_reset) && waited < 2000) begin
      tick();
      waited++;
    end
    if (waited >= 2000) begin
      fail("no write credit returned");
    end
    queue.push_back('{write: 1'b1, addr: addr, data: data, beats: 0, half: 1'b0, low: '0, low_error: 1'b0});
    expect_data[addr] = data;
    rewrite_data.delete(addr);
  endtask

  task automatic read_pair(bit [31:0] addr);
    int waited = 0;
    if (rewrite_data.exists(addr)) begin
      write_pair(addr, rewrite_data[addr]);
    end
    while ((reads_queued() >= READ_SLOTS || in_dfi_reset) && waited < 2000) begin
      tick();
      waited++;
    end
    queue.push_back('{write: 1'b0, addr: addr, data: expect_get(addr), beats: 0, half: 1'b0, low: '0, low_error: 1'b0});
  endtask

  task automatic flush_all(int limit = 4000);
    int waited = 0;
    flush_start = 1'b1;
    tick(2);
    flush_start = 1'b0;
    tick();
    if (!flush_busy) begin
      fail("flush_busy not raised after flush_start");
    end
    while (flush_busy && waited < limit) begin
      tick();
      waited++;
    end
    if (flush_busy) begin
      fail("flush did not finish");
    end
  endtask

  // clk_dfi reset of the partition: drop the queue, rewrite unacknowledged writes later
  task automatic partition_reset(int hold = HOLD_CYCLES);
    foreach (queue[i]) begin
      if (queue[i].write) begin
        rewrite_data[queue[i].addr] = queue[i].data;
      end
    end
    queue.delete();
    in_dfi_reset = 1'b1;
    hold_count = 0;
    cs_reset = 1'b1;
    cs_req_valid = 1'b0;
    repeat (hold) begin
      tick();
      hold_count++;
    end
    cs_reset = 1'b0;
    in_dfi_reset = 1'b0;
    hold_count = 0;
  endtask

  task automatic rewrite_all();
    bit [31:0] addrs [$];
    foreach (rewrite_data[addr]) begin
      addrs.push_back(addr);
    end
    foreach (addrs[i]) begin
      write_pair(addrs[i], rewrite_data[addrs[i]]);
    end
  endtask

  // clk_par reset: cache, writeback buffer and scheduler side cleared, partition resends
  task automatic par_reset(int cycles = 3, bit check_clear = 1'b1);
    bit flagged;
    int waited;
    flagged = dirty_present | (|writeback_pending);
    reset = 1'b1;
    tick(cycles);
    shadow.delete();
    foreach (queue[i]) begin
      queue[i].beats = 0;
      queue[i].half = 1'b0;
    end

    // Accept a flagged loss, fail on any other
    foreach (expect_data[addr]) begin
      if (!write_queued(addr) && expect_data[addr] != mem_get(addr)) begin
        if (!flagged) begin
          fail($sformatf("symbols of %h lost without dirty data reported", addr));
        end
        expect_data[addr] = mem_get(addr);
      end
    end
    foreach (queue[i]) begin
      if (!queue[i].write && !write_queued(queue[i].addr)) begin
        queue[i].data = expect_get(queue[i].addr);
      end
    end
    reset = 1'b0;
    tick();

    // The tag clear keeps the port closed
    waited = 0;
    while (!cs_req_ready && waited < 200) begin
      tick();
      waited++;
    end
    if (check_clear && waited < 63) begin
      fail($sformatf("cs_req_ready after %0d cycles, the tag clear takes 64", waited));
    end
  endtask

  task automatic check_below_cache(string what);
    foreach (expect_data[addr]) begin
      if (mem_get(addr) != expect_data[addr]) begin
        fail($sformatf("%s: pair %h not written back with its newest symbols", what, addr));
      end
    end
  endtask

  task automatic finish_test(string name, int start_errors);
    if (errors == start_errors) begin
      tests_passed++;
      $display("test %-28s passed  (cycle %0d, acks %0d, reads %0d, fetches %0d, writebacks %0d)",
               name, cycle, acks, entries_read, fetches, writebacks);
    end else begin
      tests_failed++;
      $display("test %-28s FAILED", name);
    end
  endtask

  // Addresses: tags 0..3 at indices 4..7, so four pairs share each index and
  // each ECC-page pair spans the four indices of one tag.
  function automatic bit [31:0] pair_addr(int tag, int index);
    return {26'(tag) + 26'h0100, 6'(index)};
  endfunction

  // Directed and random tests

  task automatic test_hit_and_miss();
    int start_errors = errors;
    bit [31:0] x = pair_addr(0, 4);
    bit [31:0] y = pair_addr(1, 5);
    write_pair(x, random_entry());
    read_pair(x);
    read_pair(y);
    read_pair(y);
    wait_for("hit and miss", 500);
    finish_test("hit_and_miss", start_errors);
  endtask

  // Fetch must wait for the writeback of its ECC-page pair (messages fault 2). The
  // writeback of x sits behind another one, so the port is free when the fetch of
  // x's neighbour asks for it.
  task automatic test_fetch_waits_for_writeback();
    int start_errors = errors;
    int waits = page_waits;
    bit [31:0] x = pair_addr(0, 4);
    bit [31:0] y = pair_addr(1, 4);
    bit [31:0] neighbour = pair_addr(0, 5);
    write_pair(pair_addr(2, 6), random_entry());
    write_pair(x, random_entry());
    wait_for("write x", 200);
    ready_mode = 2;
    write_pair(pair_addr(3, 6), random_entry());
    write_pair(y, random_entry());
    read_pair(neighbour);
    read_pair(x);
    tick(40);
    ready_mode = 0;
    wait_for("fetch after writeback", 1000);
    if (page_waits == waits) begin
      fail("no fetch was held back by a buffered writeback");
    end
    finish_test("fetch_waits_for_writeback", start_errors);
  endtask

  // cs_reset during a fetch drops the owed entry (messages fault 3, pipeline fault 5)
  task automatic test_cs_reset_during_fetch();
    int start_errors = errors;
    bit [31:0] x = pair_addr(2, 6);
    latency_min = 20;
    latency_max = 30;
    read_pair(x);
    tick(8);
    partition_reset();
    write_pair(pair_addr(2, 7), random_entry());
    read_pair(pair_addr(2, 7));
    wait_for("request after cs_reset", 500);
    latency_min = 3;
    latency_max = 8;
    finish_test("cs_reset_during_fetch", start_errors);
  endtask

  // cs_reset with writes half sent and unacknowledged, then rewrite
  task automatic test_cs_reset_mid_writes();
    int start_errors = errors;
    for (int i = 0; i < 4; i++) begin
      write_pair(pair_addr(i, 4 + i), random_entry());
    end
    tick(3);
    partition_reset(HOLD_CYCLES + 3);
    rewrite_all();
    for (int i = 0; i < 4; i++) begin
      read_pair(pair_addr(i, 4 + i));
    end
    wait_for("rewrite after cs_reset", 800);
    finish_test("cs_reset_mid_writes", start_errors);
  endtask

  // Entry read waiting on a fetch is sent again after a clk_par reset (messages fault 4)
  task automatic test_par_reset_resends_read();
    int start_errors = errors;
    latency_min = 30;
    latency_max = 40;
    write_pair(pair_addr(3, 5), random_entry());
    read_pair(pair_addr(1, 6));
    tick(12);
    par_reset();
    latency_min = 3;
    latency_max = 8;
    wait_for("read after clk_par reset", 800);
    finish_test("par_reset_resends_read", start_errors);
  endtask

  // A victim held in the writeback buffer counts as dirty (messages fault 5)
  task automatic test_loss_flag_covers_buffer();
    int start_errors = errors;
    bit [31:0] x = pair_addr(0, 7);
    write_pair(x, random_entry());
    wait_for("write", 200);
    ready_mode = 2;
    flush_start = 1'b1;
    tick(2);
    flush_start = 1'b0;
    tick(200);
    if (dirty_present) begin
      fail("dirty_present after the flush walk");
    end
    if (!writeback_pending[BANK]) begin
      fail("victim not reported by writeback_pending");
    end
    if (!flush_busy) begin
      fail("flush_busy dropped while the bank's writeback waits");
    end
    par_reset();
    ready_mode = 0;
    read_pair(x);
    wait_for("read after loss", 500);
    finish_test("loss_flag_covers_buffer", start_errors);
  endtask

  // A fetch answered with error is not filled (messages fault 6)
  task automatic test_error_fetch_not_filled();
    int start_errors = errors;
    int fetches_before;
    bit [31:0] x = pair_addr(3, 4);
    error_addr[x] = 1'b1;
    read_pair(x);
    wait_for("error read", 300);
    error_addr.delete(x);
    fetches_before = fetches;
    read_pair(x);
    wait_for("read after error", 300);
    if (fetches != fetches_before + 1) begin
      fail("read after an error fetch did not fetch again");
    end
    finish_test("error_fetch_not_filled", start_errors);
  endtask

  // A response to a fetch from before a clk_par reset, arriving while the bank
  // waits for nothing, changes nothing (messages fault 7). It carries an error, so
  // a fill from it would show on the next read.
  task automatic test_stale_response_ignored();
    int start_errors = errors;
    int fetches_before = fetches;
    bit [31:0] x = pair_addr(2, 5);
    latency_min = 120;
    latency_max = 120;
    error_addr[x] = 1'b1;
    keep_fetch_over_reset = 1'b1;
    stale_expected = 1'b1;
    read_pair(x);
    while (fetches == fetches_before) begin
      tick();
    end
    par_reset();
    error_addr.delete(x);
    latency_min = 4;
    latency_max = 4;
    wait_for("read after clk_par reset", 800);
    while (pending.size() != 0 || response_beat1) begin
      tick();
    end
    tick(2);
    read_pair(x);
    wait_for("read after stale response", 200);
    keep_fetch_over_reset = 1'b0;
    stale_expected = 1'b0;
    latency_min = 3;
    latency_max = 8;
    finish_test("stale_response_ignored", start_errors);
  endtask

  // An entry read queued behind a write of the same pair sees the write (messages fault 8)
  task automatic test_read_behind_write();
    int start_errors = errors;
    bit [31:0] x = pair_addr(1, 7);
    bit [31:0] y = pair_addr(2, 7);
    write_pair(y, random_entry());
    wait_for("write y", 200);
    ready_mode = 2;
    write_pair(x, random_entry());
    read_pair(x);
    tick(30);
    ready_mode = 0;
    wait_for("read behind write", 500);
    finish_test("read_behind_write", start_errors);
  endtask

  // Flush steps and writes to one pair keep the newest symbols dirty (pipeline fault 1)
  task automatic test_flush_against_writes();
    int start_errors = errors;
    bit [31:0] x = pair_addr(0, 6);
    ready_mode = 1;
    ready_percent = 30;
    flush_start = 1'b1;
    tick(2);
    flush_start = 1'b0;
    for (int i = 0; i < 40; i++) begin
      write_pair(x, random_entry());
      if (i % 8 == 7) begin
        read_pair(x);
      end
    end
    wait_for("writes during flush", 2000);
    while (flush_busy) begin
      tick();
    end
    ready_mode = 0;
    flush_all();
    check_below_cache("flush against writes");
    finish_test("flush_against_writes", start_errors);
  endtask

  // A write's beat 0 arriving during a read miss must not relabel the fill (pipeline fault 2)
  task automatic test_fill_label();
    int start_errors = errors;
    bit [31:0] x = pair_addr(3, 6);
    bit [31:0] y = pair_addr(2, 6);
    latency_min = 15;
    latency_max = 15;
    read_pair(x);
    write_pair(y, random_entry());
    read_pair(x);
    wait_for("fill label", 500);
    read_pair(y);
    read_pair(x);
    wait_for("fill label reads", 500);
    latency_min = 3;
    latency_max = 8;
    finish_test("fill_label", start_errors);
  endtask

  // Back-to-back hits and writes with reads right behind them (pipeline faults 3 and 6)
  task automatic test_back_to_back();
    int start_errors = errors;
    bit [31:0] x = pair_addr(0, 5);
    bit [31:0] y = pair_addr(0, 6);
    write_pair(x, random_entry());
    write_pair(y, random_entry());
    wait_for("setup", 200);
    for (int i = 0; i < 8; i++) begin
      read_pair(x);
      read_pair(y);
    end
    wait_for("back-to-back reads", 500);
    write_pair(x, random_entry());
    read_pair(x);
    write_pair(y, random_entry());
    write_pair(y, random_entry());
    read_pair(y);
    wait_for("write then read", 500);
    finish_test("back_to_back", start_errors);
  endtask

  // Writes keep streaming while the bank waits on a victim (pipeline faults 4 and 7)
  task automatic test_writes_during_victim_wait();
    int start_errors = errors;
    for (int i = 0; i < 4; i++) begin
      write_pair(pair_addr(i, 4), random_entry());
    end
    wait_for("fill index 4", 300);
    ready_mode = 2;
    fork
      begin
        tick(60);
        ready_mode = 0;
      end
    join_none
    for (int i = 0; i < 12; i++) begin
      write_pair(pair_addr(i % 4, 4 + (i % 2)), random_entry());
    end
    wait_for("writes during victim wait", 1000);
    for (int i = 0; i < 4; i++) begin
      read_pair(pair_addr(i, 4));
      read_pair(pair_addr(i, 5));
    end
    wait_for("reads after victim wait", 1000);
    finish_test("writes_during_victim_wait", start_errors);
  endtask

  // Hits stream at one request per two cycles, the rate of a full write stream
  task automatic test_hit_rate();
    int start_errors = errors;
    longint start_cycle;
    int start_acks;
    int start_reads;
    real write_cycles;
    real read_cycles;
    bit [31:0] x = pair_addr(1, 4);
    bit [31:0] y = pair_addr(1, 5);
    write_pair(x, random_entry());
    write_pair(y, random_entry());
    wait_for("setup", 200);

    start_acks = acks;
    start_cycle = longint'(cycle);
    for (int i = 0; i < 64; i++) begin
      write_pair((i % 2) != 0 ? y : x, random_entry());
    end
    wait_for("write stream", 500);
    write_cycles = real'(longint'(cycle) - start_cycle) / real'(acks - start_acks);

    start_reads = entries_read;
    start_cycle = longint'(cycle);
    for (int i = 0; i < 64; i++) begin
      read_pair((i % 2) != 0 ? y : x);
    end
    wait_for("read stream", 500);
    read_cycles = real'(longint'(cycle) - start_cycle) / real'(entries_read - start_reads);

    $display("pc_bank_tb: hit streams take %0.2f cycles per write entry and %0.2f per entry read", write_cycles,
             read_cycles);
    if (write_cycles > 2.1 || read_cycles > 2.1) begin
      fail("hit streams slower than one request per two cycles");
    end
    finish_test("hit_rate", start_errors);
  endtask

  // Random traffic with stalls, errors, resets and flushes
  task automatic test_random(int operations);
    int start_errors = errors;
    bit [31:0] addr;
    ready_mode = 1;
    ready_percent = 60;
    latency_min = 2;
    latency_max = 20;
    for (int op = 0; op < operations; op++) begin
      addr = pair_addr($urandom_range(3), 4 + $urandom_range(3));
      case ($urandom_range(99)) inside
        [0:44]: begin
          if (!read_open(addr)) begin
            write_pair(addr, random_entry());
          end
        end
        [45:89]: read_pair(addr);
        [90:93]: begin
          flush_start = 1'b1;
          tick(2);
          flush_start = 1'b0;
        end
        [94:95]: begin
          error_addr[addr] = 1'b1;
          read_pair(addr);
          wait_for("error read", 2000);
          error_addr.delete(addr);
        end
        96: begin
          partition_reset(HOLD_CYCLES + $urandom_range(4));
          rewrite_all();
        end
        97: par_reset();
        default: tick($urandom_range(6));
      endcase
    end
    ready_mode = 0;
    wait_for("random traffic", 5000);
    while (flush_busy) begin
      tick();
    end
    flush_all();
    check_below_cache("random traffic");
    if (dirty_present || |writeback_pending) begin
      fail("dirty data left after the final flush");
    end
    latency_min = 3;
    latency_max = 8;
    finish_test($sformatf("random_%0d", operations), start_errors);
  endtask

  // Watchdog
  initial begin
    #5000000;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $fatal(1, "pc_bank_tb: watchdog");
  end

  initial begin
    reset = 1'b1;
    cs_reset = 1'b0;
    flush_start = 1'b0;
    sched_req_ready = 1'b1;
    sched_rsp_valid = 1'b0;
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end
    $display("pc_bank_tb: start");
    tick(4);
    reset = 1'b0;
    tick(70);
    if (!cs_req_ready) begin
      fail("cs_req_ready low after the tag clear");
    end

    test_hit_and_miss();
    test_fetch_waits_for_writeback();
    test_cs_reset_during_fetch();
    test_cs_reset_mid_writes();
    test_par_reset_resends_read();
    test_loss_flag_covers_buffer();
    test_error_fetch_not_filled();
    test_stale_response_ignored();
    test_read_behind_write();
    test_flush_against_writes();
    test_fill_label();
    test_back_to_back();
    test_writes_during_victim_wait();
    test_hit_rate();
    test_random(3000);

    $display("pc_bank_tb: %0d acks, %0d entry reads (%0d with error), %0d fetches, %0d writebacks, %0d page waits",
             acks, entries_read, error_reads, fetches, writebacks, page_waits);
    $display("pc_bank_tb: victims %0d write, %0d read, %0d flush; %0d dropped, %0d replay, %0d queue-full, %0d half-during-fetch cycles",
             seen_victim_write, seen_victim_read, seen_victim_flush, seen_dropped, seen_replay, seen_queue_full,
             seen_half_during_fetch);
    if (seen_victim_write == 0 || seen_victim_read == 0 || seen_victim_flush == 0 || seen_dropped == 0
        || seen_replay == 0 || seen_queue_full == 0 || seen_half_during_fetch == 0) begin
      fail("a pipeline case was never reached");
    end
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0 || errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "pc_bank_tb: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

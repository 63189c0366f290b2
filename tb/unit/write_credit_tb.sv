// Write credit loop testbench

module write_credit_tb;

  import sorachi_pkg::*;
  import sc_pair_pkg::*;

  localparam int CREDITS = 4;
  localparam int READ_SLOTS = 3;
  localparam int LOOP_LIMIT = 14;
  localparam int SINGLE_WRITES = 8;
  localparam int STREAM_WRITES = 200;
  localparam int STREAM_SKIP = 8;
  localparam int PAIR_BYTES = 128;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam logic [31:0] BASE_ADDR = 32'h0001_2340;

  // Clocks, clk_par rising with every other clk_dfi rising edge
  // Both clocks are driven here rather than divided in a register, so that
  // registers on either clock take the values from before a shared edge, as
  // the cells do. The cycles counted odd below start with a clk_par edge.
  logic clk_dfi = 1'b0;
  logic clk_par = 1'b0;

  initial begin
    #0.5;
    forever begin
      clk_dfi = 1'b1;
      #0.5;
      clk_dfi = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.5;
    forever begin
      clk_par = 1'b1;
      #1;
      clk_par = 1'b0;
      #1;
    end
  end

  // Resets
  logic reset = 1'b1;
  logic rst_par_n = 1'b0;
  logic par_reset;
  logic par_reset_dfi;
  logic bank_reset;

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

  // Host requests
  logic         req_fire = 1'b0;
  logic [1:0]   req_kind = KIND_WRITE;
  logic [7:0]   req_tag = '0;
  logic [31:0]  req_addr = '0;
  logic [255:0] req_data = '0;

  // Entry reads for the final check
  logic         read_valid = 1'b0;
  logic [31:0]  read_addr = '0;
  logic [2:0]   read_slot = '0;

  // Write encoder to check-symbol port
  logic         entry_valid;
  logic [31:0]  entry_addr;
  logic [7:0]   entry_tag;
  logic [127:0] entry_beat;
  logic         page_ack_valid;
  logic [7:0]   page_ack_tag;
  logic         entry_rsp_valid;
  logic [2:0]   entry_rsp_slot;
  logic [255:0] entry_rsp_data;
  logic         entry_rsp_error;
  logic         host_wack_valid;
  logic [7:0]   host_wack_tag;
  logic         write_overflow;

  // Check-symbol bundle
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

  // Bank side ports that a hitting bank never uses
  logic         fetch_valid;
  logic [31:0]  fetch_addr;
  logic         victim_valid;
  logic [31:0]  victim_addr;
  logic [255:0] victim_data;
  logic         flush_busy;
  logic         dirty_present;

  sc_write_encoder u_encoder (
    .clk            (clk_dfi),
    .reset          (reset),
    .req_fire       (req_fire),
    .req_kind       (req_kind),
    .req_tag        (req_tag),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .dfi_wrdata     (),
    .dfi_wrdata_en  (),
    .entry_valid    (entry_valid),
    .entry_addr     (entry_addr),
    .entry_tag      (entry_tag),
    .entry_beat     (entry_beat),
    .page_ack_valid (page_ack_valid),
    .page_ack_tag   (page_ack_tag),
    .write_error    ()
  );

  sc_symbol_port #(
    .READ_SLOTS (READ_SLOTS)
  ) u_port (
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

  pc_bank u_bank (
    .clk               (clk_par),
    .reset             (bank_reset),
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
    .flush_start       (1'b0),
    .flush_busy        (flush_busy),
    .dirty_present     (dirty_present),
    .fetch_valid       (fetch_valid),
    .fetch_addr        (fetch_addr),
    .fetch_ready       (1'b0),
    .fill_valid        (1'b0),
    .fill_error        (1'b0),
    .fill_data         ('0),
    .victim_valid      (victim_valid),
    .victim_addr       (victim_addr),
    .victim_data       (victim_data),
    .victim_ready      (1'b0),
    .writeback_pending (1'b0)
  );

  // Bookkeeping
  int cycle = 0;
  int errors = 0;
  int credits = CREDITS;
  int write_count = 0;
  int acks = 0;
  int first_beat [int];
  int ack_cycle [int];
  logic [7:0] write_tag_of [int];
  int open_writes [$];
  logic [255:0] newest_entry [int];

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk_dfi) begin
    cycle <= cycle + 1;
  end

  // Take acknowledgements in the middle of their cycle, in write order
  always @(negedge clk_dfi) begin
    if (host_wack_valid === 1'b1) begin
      if (open_writes.size() == 0) begin
        report_error($sformatf("acknowledgement %h with no write open", host_wack_tag));
      end else begin
        automatic int id = open_writes.pop_front();
        if (host_wack_tag !== write_tag_of[id]) begin
          report_error($sformatf("write %0d acknowledged with tag %h, expected %h", id, host_wack_tag, write_tag_of[id]));
        end
        ack_cycle[id] = cycle;
        credits++;
        acks++;
      end
    end else if (!reset && host_wack_valid !== 1'b0) begin
      report_error("host_wack_valid unknown");
    end
    if (!reset && (fetch_valid === 1'b1 || victim_valid === 1'b1 || write_overflow === 1'b1)) begin
      report_error("the bank missed or a write found no entry");
    end
  end

  // Present one data write from the current cycle on, spending a credit
  // The acknowledgement check above runs first in each cycle, so a credit
  // returned in a cycle is spent in that cycle.
  task automatic send_write(input logic [31:0] addr);
    pair_t pair;
    automatic int id = write_count;
    pair = random_pair();
    write_count++;
    credits--;
    first_beat[id] = cycle;
    write_tag_of[id] = 8'(id);
    open_writes.push_back(id);
    newest_entry[int'(addr)] = page_entry(pair);
    for (int p = 0; p < 4; p++) begin
      req_fire = 1'b1;
      req_kind = KIND_WRITE;
      req_tag = 8'(id);
      req_addr = addr;
      req_data = host_beat(pair, p);
      @(negedge clk_dfi);
      #0.1;
    end
    req_fire = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_dfi);
      #0.1;
    end
  endtask

  task automatic wait_acknowledged(input int limit);
    for (int n = 0; n < limit && open_writes.size() != 0; n++) begin
      idle(1);
    end
    if (open_writes.size() != 0) begin
      report_error($sformatf("%0d writes never acknowledged", open_writes.size()));
    end
  endtask

  // Loop of write id, from its first beat to its acknowledgement
  function automatic int loop_of(input int id);
    return ack_cycle.exists(id) ? ack_cycle[id] - first_beat[id] : 1000;
  endfunction

  // Single writes with the fourth beat in either clk_par phase
  int single_loop [2];

  task automatic test_single();
    for (int phase = 0; phase < 2; phase++) begin
      single_loop[phase] = 0;
      for (int n = 0; n < SINGLE_WRITES; n++) begin
        automatic int id = write_count;
        while (((cycle + 3) % 2 == 1) != (phase == 0)) begin
          idle(1);
        end
        send_write(BASE_ADDR + 32'(n));
        wait_acknowledged(100);
        if (loop_of(id) > single_loop[phase]) begin
          single_loop[phase] = loop_of(id);
        end
        if (loop_of(id) > LOOP_LIMIT) begin
          report_error($sformatf("write %0d: acknowledged at w+%0d, a loop of %0d cycles", id, loop_of(id) - 3, loop_of(id)));
        end
      end
      $display("single writes, fourth beat %s a clk_par edge: acknowledged at w+%0d, loop %0d cycles",
               phase == 0 ? "on" : "off", single_loop[phase] - 3, single_loop[phase]);
    end
  endtask

  // A stream of data writes held back by the credits alone
  task automatic test_stream();
    int first_id;
    int start;
    int longest;
    real gbps;
    first_id = write_count;
    longest = 0;
    for (int n = 0; n < STREAM_WRITES; n++) begin
      while (credits == 0) begin
        idle(1);
      end
      send_write(BASE_ADDR + 32'(n % 64));
      if ((n + 1) % 50 == 0) begin
        $display("cycle %0d: %0d stream writes sent, %0d acknowledged", cycle, n + 1, acks);
      end
    end
    wait_acknowledged(200);
    for (int id = first_id; id < write_count; id++) begin
      if (loop_of(id) > longest) begin
        longest = loop_of(id);
      end
    end
    start = first_beat[first_id + STREAM_SKIP];
    gbps = real'((STREAM_WRITES - 1 - STREAM_SKIP) * PAIR_BYTES) / real'(first_beat[write_count - 1] - start);
    $display("stream of %0d writes: longest loop %0d cycles, %0.2f GB/s", STREAM_WRITES, longest, gbps);
    if (longest > LOOP_LIMIT) begin
      report_error($sformatf("stream loop of %0d cycles, limit %0d", longest, LOOP_LIMIT));
    end
    if (gbps < 32.0) begin
      report_error($sformatf("write stream at %0.2f GB/s, below 32", gbps));
    end
  endtask

  // Read every written entry back through the bank
  task automatic test_read_back();
    int checked;
    checked = 0;
    foreach (newest_entry[addr]) begin
      automatic int waited = 0;
      read_valid = 1'b1;
      read_addr = 32'(addr);
      read_slot = 3'(checked % READ_SLOTS);
      idle(1);
      read_valid = 1'b0;
      while (entry_rsp_valid !== 1'b1 && waited < 100) begin
        idle(1);
        waited++;
      end
      if (entry_rsp_valid !== 1'b1) begin
        report_error($sformatf("entry read of %h not answered", addr));
      end else if (entry_rsp_data !== newest_entry[addr] || entry_rsp_error !== 1'b0) begin
        report_error($sformatf("entry of %h is %h, expected %h", addr, entry_rsp_data, newest_entry[addr]));
      end
      checked++;
    end
    $display("%0d entries read back", checked);
  endtask

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_dfi);
    report_error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    build_tables();
    if (encoder_faults() != 0) begin
      report_error("testbench encoder gives nonzero syndromes");
    end
    $display("write_credit_tb: start");
    idle(4);
    rst_par_n = 1'b1;
    idle(8);
    reset = 1'b0;

    // Let the bank clear its tags before measuring
    idle(200);
    test_single();
    test_stream();
    test_read_back();

    $display("%0d writes, %0d acknowledged, %0d cycles, %0d errors", write_count, acks, cycle, errors);
    if (errors == 0 && acks == write_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// Read path unit testbench

module sc_read_path_tb;

  import sorachi_pkg::*;
  import sc_pair_pkg::*;

  localparam int CYCLES = 9000;
  localparam int MAX_ITEMS = 1200;

  // Item kinds
  localparam int CLEAN_READ = 0;
  localparam int CLEAN_PAGE = 1;
  localparam int FLAGGED_READ = 2;
  localparam int FLAGGED_PAGE = 3;
  localparam int EXPIRED = 4;
  localparam int UNBOUND = 5;
  localparam int CUT_BOUND = 6;
  localparam int CUT_UNBOUND = 7;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // DUT ports
  logic          req_fire;
  logic [1:0]    req_kind;
  logic [7:0]    req_tag;
  logic [31:0]   req_addr;
  logic [3:0]    cfg_read_lead;
  logic [319:0]  dfi_rddata;
  logic          dfi_rddata_valid;
  logic          host_rsp_valid;
  logic          host_rsp_ready;
  logic [2:0]    host_rsp_status;
  logic [7:0]    host_rsp_tag;
  logic [255:0]  host_rsp_data;
  logic          queue_room;
  logic          push_valid;
  logic [7:0]    push_tag;
  logic [31:0]   push_addr;
  logic [1279:0] push_pair;
  logic [1:0]    expire_valid;
  logic [15:0]   expire_tags;
  logic          queue_rsp_valid;
  logic [2:0]    queue_rsp_status;
  logic [7:0]    queue_rsp_tag;
  logic [255:0]  queue_rsp_data;
  logic          queue_rsp_taken;
  logic          retry_event;
  logic          page_uncorrectable_event;
  logic [1:0]    protocol_events;

  sc_read_path dut (.*);

  // Stimulus, one entry a cycle
  logic         stim_reset [CYCLES];
  logic [3:0]   stim_lead [CYCLES];
  logic         stim_req [CYCLES];
  logic [1:0]   stim_kind [CYCLES];
  logic [7:0]   stim_tag [CYCLES];
  logic [31:0]  stim_addr [CYCLES];
  logic         stim_valid [CYCLES];
  logic [319:0] stim_data [CYCLES];
  logic         stim_room [CYCLES];
  logic         stim_ready [CYCLES];

  // Expected outputs, one entry a cycle
  logic          expect_slot [CYCLES];
  logic [2:0]    expect_status [CYCLES];
  logic [7:0]    expect_tag [CYCLES];
  logic [255:0]  expect_data [CYCLES];
  logic          expect_push [CYCLES];
  logic [31:0]   expect_push_addr [CYCLES];
  logic [1279:0] expect_push_pair [CYCLES];
  logic          expect_retry [CYCLES];
  logic          expect_page_uncorrectable [CYCLES];
  logic [1:0]    expect_expire [CYCLES];
  logic [15:0]   expect_expire_tags [CYCLES];
  logic [1:0]    expect_protocol [CYCLES];

  // Clean reads, for the latency figure
  int clean_last_dfi [MAX_ITEMS];
  logic [7:0] clean_tag [MAX_ITEMS];
  int clean_count = 0;
  logic       seen_clean [CYCLES];
  logic [7:0] seen_tag [CYCLES];

  int errors = 0;
  int item_count [8];
  logic [7:0] next_tag = '0;

  task automatic report_error(input int cycle, input string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Lay out one item of traffic at DFI cycle `start`, return its end
  function automatic int place_item(input int kind, input int start, input int lead);
    pair_t pair;
    logic [7:0] tag;
    logic [31:0] addr;
    int request;
    int last;
    int cut;
    int pair_beats;
    pair_beats = 4;
    tag = next_tag;
    next_tag = next_tag + 8'd1;
    addr = $urandom;
    request = start - lead;
    pair = random_pair();
    if (kind == FLAGGED_READ || kind == FLAGGED_PAGE) begin
      if ($urandom_range(0, 1) == 0) begin
        pair = fail_device(pair, $urandom_range(0, 4));
      end else begin
        pair = flip_symbol(pair, $urandom_range(0, 15), $urandom_range(0, 9));
      end
    end
    item_count[kind]++;

    // Descriptor
    if (kind != UNBOUND && kind != CUT_UNBOUND) begin
      stim_req[request] = 1'b1;
      stim_kind[request] = (kind == CLEAN_PAGE || kind == FLAGGED_PAGE) ? KIND_PAGE_READ : KIND_READ;
      stim_tag[request] = tag;
      stim_addr[request] = addr;
    end
    if (kind == EXPIRED) begin
      expect_expire[start + 1][0] = 1'b1;
      expect_expire_tags[start + 1][7:0] = tag;
      expect_protocol[start + 1][0] = 1'b1;
      return start + 1;
    end

    // DFI cycles, all four or cut short
    cut = (kind == CUT_BOUND || kind == CUT_UNBOUND) ? $urandom_range(1, 3) : 4;
    for (int p = 0; p < cut; p++) begin
      stim_valid[start + p] = 1'b1;
      stim_data[start + p] = dfi_cycle(pair, p);
    end
    if (kind == UNBOUND || kind == CUT_UNBOUND) begin
      expect_protocol[start + 1][0] = 1'b1;
    end
    if (kind == CUT_BOUND) begin
      expect_expire[start + cut + 1][1] = 1'b1;
      expect_expire_tags[start + cut + 1][15:8] = tag;
      expect_protocol[start + cut + 1][1] = 1'b1;
    end
    if (cut < 4) begin
      return start + cut + 1;
    end

    // In-slot answer
    last = start + 3;
    if (kind == CLEAN_READ || kind == CLEAN_PAGE || kind == FLAGGED_PAGE) begin
      for (int p = 0; p < pair_beats; p++) begin
        expect_slot[last + 2 + p] = 1'b1;
        expect_status[last + 2 + p] = kind == FLAGGED_PAGE ? STATUS_UNCORRECTABLE : STATUS_CLEAN;
        expect_tag[last + 2 + p] = tag;
        expect_data[last + 2 + p] = host_beat(pair, p);
      end
      if (kind == FLAGGED_PAGE) begin
        expect_page_uncorrectable[last + 2] = 1'b1;
      end else begin
        clean_last_dfi[clean_count] = last;
        clean_tag[clean_count] = tag;
        clean_count++;
      end
    end else if (kind == FLAGGED_READ) begin
      expect_slot[last + 2] = 1'b1;
      expect_tag[last + 2] = tag;
      expect_data[last + 2] = '0;
      if (stim_room[last + 2]) begin
        expect_status[last + 2] = STATUS_DEFERRED;
        expect_push[last + 2] = 1'b1;
        expect_push_addr[last + 2] = addr;
        expect_push_pair[last + 2] = inline_pair(pair);
      end else begin
        expect_status[last + 2] = STATUS_RETRY;
        expect_retry[last + 2] = 1'b1;
      end
    end
    return start + 4;
  endfunction

  // Build the whole run: phases of one lead each, with a reset in the middle
  task automatic plan();
    int leads [6];
    int phases;
    int items;
    int cycle;
    int kind;
    int lead;
    leads = '{6, 1, 12, 4, 0, 15};
    phases = 6;
    items = 170;
    for (int n = 0; n < CYCLES; n++) begin
      stim_reset[n] = n < 8;
      stim_lead[n] = 4'd6;
      stim_req[n] = 1'b0;
      stim_kind[n] = '0;
      stim_tag[n] = '0;
      stim_addr[n] = '0;
      stim_valid[n] = 1'b0;
      stim_data[n] = {10{$urandom}};
      stim_room[n] = $urandom_range(0, 3) != 0;
      stim_ready[n] = $urandom_range(0, 3) != 0;
      expect_slot[n] = 1'b0;
      expect_status[n] = '0;
      expect_tag[n] = '0;
      expect_data[n] = '0;
      expect_push[n] = 1'b0;
      expect_push_addr[n] = '0;
      expect_push_pair[n] = '0;
      expect_retry[n] = 1'b0;
      expect_page_uncorrectable[n] = 1'b0;
      expect_expire[n] = '0;
      expect_expire_tags[n] = '0;
      expect_protocol[n] = '0;
    end
    cycle = 40;
    for (int phase = 0; phase < phases; phase++) begin
      lead = leads[phase] == 0 ? 1 : (leads[phase] > 12 ? 12 : leads[phase]);
      for (int n = cycle - 10; n < CYCLES; n++) begin
        stim_lead[n] = 4'(leads[phase]);
      end

      // Drop DFI data while in reset, then start again
      if (phase == 3) begin
        for (int n = cycle; n < cycle + 12; n++) begin
          stim_reset[n] = 1'b1;
          stim_valid[n] = n < cycle + 10;
        end
        cycle = cycle + 14;
      end

      cycle = cycle + lead;
      for (int i = 0; i < items; i++) begin
        kind = $urandom_range(0, 99);
        kind = kind < 30 ? CLEAN_READ : kind < 40 ? CLEAN_PAGE : kind < 66 ? FLAGGED_READ : kind < 74 ? FLAGGED_PAGE :
               kind < 82 ? EXPIRED : kind < 89 ? UNBOUND : kind < 96 ? CUT_BOUND : CUT_UNBOUND;
        cycle = place_item(kind, cycle, lead);
        if ($urandom_range(0, 2) == 0) begin
          cycle = cycle + $urandom_range(1, 6);
        end
      end
      cycle = cycle + 30;
    end
    if (cycle > CYCLES - 20) begin
      $fatal(1, "plan overruns the run: %0d cycles", cycle);
    end
  endtask

  // Out-of-slot beats from a stand-in queue, each held until taken
  logic       source_valid;
  logic [2:0] source_status;
  logic [7:0] source_tag;
  logic [255:0] source_data;
  int         source_taken = 0;

  task automatic new_source_beat();
    source_valid = $urandom_range(0, 4) != 0;
    source_status = $urandom_range(0, 1) == 0 ? STATUS_CORRECTED : STATUS_UNCORRECTABLE;
    source_tag = 8'($urandom);
    source_data = {8{$urandom}};
  endtask

  // Compare every output of one cycle
  task automatic check_cycle(input int n);
    logic expect_taken;
    seen_clean[n] = host_rsp_valid && host_rsp_status == STATUS_CLEAN;
    seen_tag[n] = host_rsp_tag;
    expect_taken = source_valid && !expect_slot[n] && stim_ready[n];
    if (expect_slot[n]) begin
      if (!host_rsp_valid || host_rsp_status != expect_status[n] || host_rsp_tag != expect_tag[n] || host_rsp_data != expect_data[n]) begin
        report_error(n, $sformatf("in-slot beat: valid %0b status %0d tag %0d, expected status %0d tag %0d%s", host_rsp_valid, host_rsp_status,
                     host_rsp_tag, expect_status[n], expect_tag[n], host_rsp_data != expect_data[n] ? ", data differs" : ""));
      end
    end else if (source_valid) begin
      if (!host_rsp_valid || host_rsp_status != source_status || host_rsp_tag != source_tag || host_rsp_data != source_data) begin
        report_error(n, "queued beat not passed through");
      end
    end else if (host_rsp_valid) begin
      report_error(n, $sformatf("unexpected response, status %0d tag %0d", host_rsp_status, host_rsp_tag));
    end
    if (queue_rsp_taken != expect_taken) begin
      report_error(n, $sformatf("queue_rsp_taken %0b, expected %0b", queue_rsp_taken, expect_taken));
    end
    if (push_valid != expect_push[n]) begin
      report_error(n, $sformatf("push_valid %0b, expected %0b", push_valid, expect_push[n]));
    end else if (push_valid && (push_tag != expect_tag[n] || push_addr != expect_push_addr[n] || push_pair != expect_push_pair[n])) begin
      report_error(n, "pushed pair, tag or address differs");
    end
    if (retry_event != expect_retry[n] || page_uncorrectable_event != expect_page_uncorrectable[n]) begin
      report_error(n, $sformatf("retry %0b page uncorrectable %0b, expected %0b %0b", retry_event, page_uncorrectable_event,
                   expect_retry[n], expect_page_uncorrectable[n]));
    end
    if (expire_valid != expect_expire[n] || (expire_valid[0] && expire_tags[7:0] != expect_expire_tags[n][7:0])
        || (expire_valid[1] && expire_tags[15:8] != expect_expire_tags[n][15:8])) begin
      report_error(n, $sformatf("expire %b tags %h, expected %b %h", expire_valid, expire_tags, expect_expire[n], expect_expire_tags[n]));
    end
    if (protocol_events != expect_protocol[n]) begin
      report_error(n, $sformatf("protocol events %b, expected %b", protocol_events, expect_protocol[n]));
    end
    if (queue_rsp_taken) begin
      source_taken++;
      new_source_beat();
    end else if (!source_valid) begin
      new_source_beat();
    end
  endtask

  // Find each clean read's last beat and its distance from the last DFI cycle
  task automatic measure_latency(output int shortest, output int longest);
    shortest = 1000;
    longest = 0;
    for (int i = 0; i < clean_count; i++) begin
      int run;
      run = 0;
      for (int n = clean_last_dfi[i]; n < clean_last_dfi[i] + 20 && n < CYCLES; n++) begin
        if (seen_clean[n] && seen_tag[n] == clean_tag[i]) begin
          run++;
          if (run == 4) begin
            shortest = n - clean_last_dfi[i] < shortest ? n - clean_last_dfi[i] : shortest;
            longest = n - clean_last_dfi[i] > longest ? n - clean_last_dfi[i] : longest;
            break;
          end
        end
      end
      if (run < 4) begin
        longest = 1000;
      end
    end
  endtask

  initial begin
    int seed;
    int shortest;
    int longest;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_tables();
    if (encoder_faults() != 0) begin
      $fatal(1, "testbench encoder gives nonzero syndromes");
    end
    $display("sc_read_path_tb: planning %0d cycles, seed %0d", CYCLES, seed);
    plan();
    $display("items: clean %0d, clean page %0d, flagged %0d, flagged page %0d, expired %0d, unbound %0d, cut %0d + %0d",
             item_count[CLEAN_READ], item_count[CLEAN_PAGE], item_count[FLAGGED_READ], item_count[FLAGGED_PAGE],
             item_count[EXPIRED], item_count[UNBOUND], item_count[CUT_BOUND], item_count[CUT_UNBOUND]);
    new_source_beat();
    for (int n = 0; n < CYCLES; n++) begin
      @(posedge clk);
      #1;
      reset = stim_reset[n];
      cfg_read_lead = stim_lead[n];
      req_fire = stim_req[n];
      req_kind = stim_kind[n];
      req_tag = stim_tag[n];
      req_addr = stim_addr[n];
      dfi_rddata_valid = stim_valid[n];
      dfi_rddata = stim_data[n];
      queue_room = stim_room[n];
      host_rsp_ready = stim_ready[n];
      queue_rsp_valid = source_valid;
      queue_rsp_status = source_status;
      queue_rsp_tag = source_tag;
      queue_rsp_data = source_data;
      #7;
      if (n >= 12) begin
        check_cycle(n);
      end
      if (n % 2000 == 0) begin
        $display("cycle %0d, %0d errors so far", n, errors);
      end
    end
    measure_latency(shortest, longest);
    $display("clean reads %0d, latency from last DFI cycle to last host beat: %0d to %0d cycles", clean_count, shortest, longest);
    $display("queued beats passed through: %0d", source_taken);
    if (longest != 5 || shortest != 5) begin
      report_error(CYCLES, "clean read latency is not 5");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

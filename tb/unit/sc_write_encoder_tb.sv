// Write encoder unit testbench

module sc_write_encoder_tb;

  localparam int TRANSACTIONS = 4000;
  localparam int RESET_POINT = 2000;
  localparam int REPORT_EVERY = 500;
  localparam int MAX_WRITES = 8192;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_PAGE_READ = 2'd2;
  localparam logic [1:0] KIND_PAGE_WRITE = 2'd3;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic req_fire = 1'b0;
  logic [1:0] req_kind = '0;
  logic [7:0] req_tag = '0;
  logic [31:0] req_addr = '0;
  logic [255:0] req_data = '0;
  logic [319:0] dfi_wrdata;
  logic dfi_wrdata_en;
  logic entry_valid;
  logic [31:0] entry_addr;
  logic [7:0] entry_tag;
  logic [127:0] entry_beat;
  logic page_ack_valid;
  logic [7:0] page_ack_tag;
  logic write_error;

  sc_write_encoder dut (
    .clk            (clk),
    .reset          (reset),
    .req_fire       (req_fire),
    .req_kind       (req_kind),
    .req_tag        (req_tag),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .dfi_wrdata     (dfi_wrdata),
    .dfi_wrdata_en  (dfi_wrdata_en),
    .entry_valid    (entry_valid),
    .entry_addr     (entry_addr),
    .entry_tag      (entry_tag),
    .entry_beat     (entry_beat),
    .page_ack_valid (page_ack_valid),
    .page_ack_tag   (page_ack_tag),
    .write_error    (write_error)
  );

  always #500 clk = ~clk;

  // GF(2^8) by log tables, built apart from the design's package
  int gf_exp [510];
  int gf_log [256];

  function automatic int gf_multiply(input int a, input int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int alpha_power(input int e);
    return gf_exp[e % 255];
  endfunction

  // Writes the driver completed, by write number
  logic [255:0] write_beats [MAX_WRITES][4];
  logic [319:0] write_dfi [MAX_WRITES][4];
  logic [255:0] write_entry [MAX_WRITES];
  logic [1:0] write_kind [MAX_WRITES];
  logic [7:0] write_tag [MAX_WRITES];
  logic [31:0] write_addr [MAX_WRITES];
  bit write_has_entry [MAX_WRITES];
  int write_count = 0;

  // Expected events by cycle
  int expect_dfi_write [int];
  int expect_dfi_beat [int];
  int expect_entry [int];
  int entry_high_id = -1;
  int expect_page [int];
  bit expect_error [int];

  int cycle = 0;
  int errors = 0;
  int codewords_checked = 0;
  int bursts_checked = 0;
  int errors_seen = 0;
  int longest_run = 0;
  int current_run = 0;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Syndrome S_k over 12 symbols, or T_k over the 10 in-line symbols
  function automatic int syndrome(input int symbol [12], input int k, input bit in_line);
    automatic int sum = 0;
    automatic int length = in_line ? 10 : 12;
    for (int i = 0; i < length; i++) begin
      automatic int weight = 1;
      if (in_line) begin
        weight = gf_multiply(alpha_power(i) ^ alpha_power(10), alpha_power(i) ^ alpha_power(11));
      end
      sum = sum ^ gf_multiply(symbol[i], gf_multiply(alpha_power(k * i), weight));
    end
    return sum;
  endfunction

  // Check the 16 codewords of one write
  // ECC-page writes have no entry, so only T_0 and T_1 can be checked.
  task automatic check_codewords(input int id);
    int symbol [12];
    int checks;
    checks = write_has_entry[id] ? 4 : 2;
    for (int j = 0; j < 16; j++) begin
      automatic int c = j / 8;
      automatic int t = j % 8;
      for (int d = 0; d < 4; d++) begin
        symbol[d] = int'(write_dfi[id][c][40*t + 8*d +: 8]);
        symbol[4 + d] = int'(write_dfi[id][2 + c][40*t + 8*d +: 8]);
      end
      symbol[8] = int'(write_dfi[id][c][40*t + 32 +: 8]);
      symbol[9] = int'(write_dfi[id][2 + c][40*t + 32 +: 8]);
      symbol[10] = int'(write_entry[id][16*j +: 8]);
      symbol[11] = int'(write_entry[id][16*j + 8 +: 8]);
      for (int k = 0; k < checks; k++) begin
        automatic int value = syndrome(symbol, k, !write_has_entry[id]);
        if (value != 0) begin
          report_error($sformatf("write %0d kind %0d codeword %0d: %s_%0d = %02h",
                                 id, write_kind[id], j, write_has_entry[id] ? "S" : "T", k, value));
        end
      end
      codewords_checked++;
    end
    bursts_checked++;
  endtask

  // Check outputs at the edge that samples them
  always @(posedge clk) begin
    if (dfi_wrdata_en === 1'b1) begin
      current_run++;
      if (current_run > longest_run) begin
        longest_run = current_run;
      end
      if (!expect_dfi_write.exists(cycle)) begin
        report_error("dfi_wrdata_en with no write due");
      end else begin
        automatic int id = expect_dfi_write[cycle];
        automatic int p = expect_dfi_beat[cycle];
        write_dfi[id][p] = dfi_wrdata;
        for (int t = 0; t < 8; t++) begin
          if (dfi_wrdata[40*t +: 32] !== write_beats[id][p][32*t +: 32]) begin
            report_error($sformatf("write %0d pair cycle %0d beat %0d: data %h, expected %h",
                                   id, p, t, dfi_wrdata[40*t +: 32], write_beats[id][p][32*t +: 32]));
          end
        end
        if (p == 3) begin
          check_codewords(id);
        end
      end
    end else begin
      current_run = 0;
      if (expect_dfi_write.exists(cycle)) begin
        report_error($sformatf("write %0d pair cycle %0d missing on DFI", expect_dfi_write[cycle], expect_dfi_beat[cycle]));
      end
    end

    // The entry's second half follows in the cycle after entry_valid
    if (entry_high_id >= 0) begin
      write_entry[entry_high_id][255:128] = entry_beat;
      entry_high_id = -1;
    end

    if (entry_valid === 1'b1) begin
      if (!expect_entry.exists(cycle)) begin
        report_error("entry_valid with no data write due");
      end else begin
        automatic int id = expect_entry[cycle];
        write_entry[id][127:0] = entry_beat;
        entry_high_id = id;
        if (entry_addr !== write_addr[id] || entry_tag !== write_tag[id]) begin
          report_error($sformatf("write %0d entry addr %h tag %h", id, entry_addr, entry_tag));
        end
      end
    end else if (expect_entry.exists(cycle)) begin
      report_error($sformatf("write %0d entry missing", expect_entry[cycle]));
    end

    if (page_ack_valid === 1'b1) begin
      if (!expect_page.exists(cycle)) begin
        report_error("page_ack_valid with no page write due");
      end else if (page_ack_tag !== write_tag[expect_page[cycle]]) begin
        report_error($sformatf("page write %0d acknowledged with tag %h", expect_page[cycle], page_ack_tag));
      end
    end else if (expect_page.exists(cycle)) begin
      report_error($sformatf("page write %0d not acknowledged", expect_page[cycle]));
    end

    if (write_error === 1'b1) begin
      errors_seen++;
      if (!expect_error.exists(cycle)) begin
        report_error("write_error with no broken write");
      end
    end else if ((cycle > 0 && write_error !== 1'b0) || expect_error.exists(cycle)) begin
      report_error($sformatf("write_error %b, broken write expected", write_error));
    end

    // Drop what a reset in this cycle clears
    if (reset) begin
      foreach (expect_dfi_write[n]) begin
        if (n > cycle) begin
          expect_dfi_write.delete(n);
          expect_dfi_beat.delete(n);
        end
      end
      foreach (expect_entry[n]) begin
        if (n > cycle) begin
          expect_entry.delete(n);
        end
      end
      foreach (expect_page[n]) begin
        if (n > cycle) begin
          expect_page.delete(n);
        end
      end
      foreach (expect_error[n]) begin
        if (n > cycle) begin
          expect_error.delete(n);
        end
      end
    end
    cycle++;
  end

  // Driver
  logic [7:0] next_tag = 8'h00;

  task automatic drive_idle();
    req_fire = 1'b0;
    req_kind = 2'($urandom);
    req_tag = 8'($urandom);
    req_addr = $urandom;
    req_data = {8{$urandom}};
    @(negedge clk);
  endtask

  task automatic drive_beat(input logic [1:0] kind, input logic [7:0] tag, input logic [31:0] addr,
                            input logic [255:0] data);
    req_fire = 1'b1;
    req_kind = kind;
    req_tag = tag;
    req_addr = addr;
    req_data = data;
    @(negedge clk);
  endtask

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Send a whole write and schedule its outputs
  task automatic send_write(input logic [1:0] kind);
    automatic int id = write_count;
    automatic int last_cycle;
    write_count++;
    write_kind[id] = kind;
    write_tag[id] = next_tag;
    write_addr[id] = $urandom;
    write_has_entry[id] = kind == KIND_WRITE;
    next_tag++;
    for (int p = 0; p < 4; p++) begin
      write_beats[id][p] = random_beat();
    end
    for (int p = 0; p < 4; p++) begin
      last_cycle = cycle;
      drive_beat(kind, write_tag[id], write_addr[id], write_beats[id][p]);
    end
    for (int p = 0; p < 4; p++) begin
      expect_dfi_write[last_cycle + 2 + p] = id;
      expect_dfi_beat[last_cycle + 2 + p] = p;
    end
    if (kind == KIND_WRITE) begin
      expect_entry[last_cycle + 1] = id;
    end else begin
      expect_page[last_cycle + 5] = id;
    end
  endtask

  // Send part of a write, then break it
  task automatic send_broken_write();
    automatic logic [1:0] kind = $urandom_range(1, 0) != 0 ? KIND_WRITE : KIND_PAGE_WRITE;
    automatic logic [31:0] addr = $urandom;
    automatic int beats = $urandom_range(3, 1);
    automatic int how = $urandom_range(2, 0);
    for (int p = 0; p < beats; p++) begin
      drive_beat(kind, next_tag, addr, random_beat());
    end
    next_tag++;
    expect_error[cycle + 2] = 1'b1;
    if (how == 0) begin
      drive_idle();
    end else if (how == 1) begin
      drive_beat($urandom_range(1, 0) != 0 ? KIND_READ : KIND_PAGE_READ, 8'($urandom), $urandom, random_beat());
    end else begin
      send_write($urandom_range(1, 0) != 0 ? KIND_WRITE : KIND_PAGE_WRITE);
    end
  endtask

  initial begin
    int choice;

    // Build the log tables
    gf_exp[0] = 1;
    for (int i = 1; i < 510; i++) begin
      gf_exp[i] = gf_exp[i - 1] << 1;
      if (gf_exp[i] >= 256) begin
        gf_exp[i] = gf_exp[i] ^ 'h11D;
      end
    end
    for (int i = 0; i < 255; i++) begin
      gf_log[gf_exp[i]] = i;
    end

    repeat (4) @(negedge clk);
    if (dfi_wrdata_en !== 1'b0 || entry_valid !== 1'b0 || page_ack_valid !== 1'b0 || write_error !== 1'b0) begin
      report_error("outputs not idle in reset");
    end
    reset = 1'b0;

    // Write first, then a random mix with one reset in mid-traffic
    $display("back-to-back writes from the first cycle after reset");
    for (int i = 0; i < 40; i++) begin
      send_write(i % 3 == 2 ? KIND_PAGE_WRITE : KIND_WRITE);
    end
    repeat (6) drive_idle();
    $display("longest DFI write run %0d cycles", longest_run);
    if (longest_run < 160) begin
      report_error("back-to-back writes did not give a continuous DFI stream");
    end

    for (int n = 0; n < TRANSACTIONS; n++) begin
      if (n == RESET_POINT) begin
        $display("reset in the middle of a write");
        drive_beat(KIND_WRITE, next_tag, 32'h0, random_beat());
        drive_beat(KIND_WRITE, next_tag, 32'h0, random_beat());
        reset = 1'b1;
        drive_idle();
        drive_idle();
        drive_idle();
        reset = 1'b0;
        send_write(KIND_WRITE);
      end
      choice = $urandom_range(99, 0);
      if (choice < 40) begin
        send_write(KIND_WRITE);
      end else if (choice < 60) begin
        send_write(KIND_PAGE_WRITE);
      end else if (choice < 75) begin
        drive_beat($urandom_range(1, 0) != 0 ? KIND_READ : KIND_PAGE_READ, 8'($urandom), $urandom, random_beat());
      end else if (choice < 88) begin
        repeat ($urandom_range(3, 1)) drive_idle();
      end else begin
        send_broken_write();
      end
      if ((n + 1) % REPORT_EVERY == 0) begin
        $display("%0d transactions, %0d writes checked, %0d errors", n + 1, bursts_checked, errors);
      end
    end

    // Drain and check that nothing is left due
    repeat (10) drive_idle();
    foreach (expect_dfi_write[n]) begin
      if (n >= cycle) begin
        report_error($sformatf("write %0d still due at the end", expect_dfi_write[n]));
      end
    end
    if (write_count >= MAX_WRITES) begin
      report_error("write table overflow");
    end
    $display("%0d writes on DFI, %0d codewords checked, %0d broken writes flagged, longest run %0d cycles",
             bursts_checked, codewords_checked, errors_seen, longest_run);
    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0 && bursts_checked > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

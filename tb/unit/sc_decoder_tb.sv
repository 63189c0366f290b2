// Decoder unit testbench

module sc_decoder_tb;

  import sorachi_pkg::*;

  localparam int TAG_WIDTH = 12;
  localparam int MAX_VECTORS = 4096;
  localparam int RESET_POINT = 1000;
  localparam int REPORT_EVERY = 500;
  localparam int WATCHDOG_CYCLES = 20000;

  // Vector fields, as written by the vector generator
  localparam int RECEIVED_LSB = 80;
  localparam int DATA_LSB = 16;
  localparam int FAIL_LSB = 12;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [95:0] in_symbols = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic out_valid;
  logic [63:0] out_data;
  logic out_fail;
  logic [11:0] out_error_mask;
  logic [TAG_WIDTH-1:0] out_tag;

  sc_decoder #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (in_valid),
    .in_symbols     (in_symbols),
    .in_tag         (in_tag),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_fail       (out_fail),
    .out_error_mask (out_error_mask),
    .out_tag        (out_tag)
  );

  always #5 clk = ~clk;

  logic [175:0] vectors [MAX_VECTORS];
  int vector_count;

  // Issued codewords waiting for their output
  int pending_index [$];
  int pending_cycle [$];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int resend_from = -1;
  logic [31:0] lfsr = 32'h1;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [31:0] next_lfsr(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Check every output cycle at the rising edge that samples it
  always @(posedge clk) begin
    if (out_valid) begin
      if (pending_index.size() == 0) begin
        report_error($sformatf("unexpected output, tag %0d", out_tag));
      end else begin
        automatic int index = pending_index.pop_front();
        automatic int issued = pending_cycle.pop_front();
        automatic logic [175:0] vector = vectors[index];
        if (cycle - issued != DECODER_LATENCY) begin
          report_error($sformatf("vector %0d came out after %0d cycles", index, cycle - issued));
        end
        if (out_tag != TAG_WIDTH'(index)) begin
          report_error($sformatf("vector %0d: tag %0d", index, out_tag));
        end
        if (out_data !== vector[DATA_LSB +: 64]) begin
          report_error($sformatf("vector %0d: data %h, expected %h", index, out_data, vector[DATA_LSB +: 64]));
        end
        if (out_fail !== vector[FAIL_LSB]) begin
          report_error($sformatf("vector %0d: fail %b, expected %b", index, out_fail, vector[FAIL_LSB]));
        end
        if (out_error_mask !== vector[11:0]) begin
          report_error($sformatf("vector %0d: mask %h, expected %h", index, out_error_mask, vector[11:0]));
        end
        checked++;
        if (checked % REPORT_EVERY == 0) begin
          $display("checked %0d outputs, %0d errors", checked, errors);
        end
      end
    end else if (pending_index.size() != 0 && cycle - pending_cycle[0] >= DECODER_LATENCY) begin
      report_error($sformatf("no output for vector %0d", pending_index[0]));
      void'(pending_index.pop_front());
      void'(pending_cycle.pop_front());
    end

    // Drop what a reset at this edge clears, for the driver to send again
    if (reset && pending_index.size() != 0) begin
      resend_from = pending_index[0];
      pending_index.delete();
      pending_cycle.delete();
    end
    cycle++;
  end

  task automatic drive_idle();
    in_valid = 1'b0;
    in_symbols = {lfsr, lfsr, lfsr};
    in_tag = lfsr[TAG_WIDTH-1:0];
  endtask

  task automatic drive_vector(input int index);
    in_valid = 1'b1;
    in_symbols = vectors[index][RECEIVED_LSB +: 96];
    in_tag = TAG_WIDTH'(index);
    pending_index.push_back(index);
    pending_cycle.push_back(cycle);
  endtask

  initial begin
    string path;
    int index;
    bit reset_done;

    // Load vectors up to the first unwritten word
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/decoder_vectors.hex";
    end
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][FAIL_LSB +: 4] != 4'hF) begin
      vector_count++;
    end
    $display("loaded %0d vectors from %s", vector_count, path);
    if (vector_count == 0) begin
      report_error("no vectors");
    end

    // Hold reset, then start in the first cycle after it
    repeat (4) @(negedge clk);
    if (out_valid !== 1'b0) begin
      report_error("out_valid not 0 in reset");
    end
    reset = 1'b0;

    // Stream back to back first, then with gaps and one reset in mid-stream
    index = 0;
    reset_done = 1'b0;
    while (index < vector_count) begin
      lfsr = next_lfsr(lfsr);
      if (index == RESET_POINT && !reset_done) begin
        $display("reset with %0d codewords in flight", pending_index.size());
        drive_idle();
        reset = 1'b1;
        @(negedge clk);
        @(negedge clk);
        reset = 1'b0;
        reset_done = 1'b1;
        if (resend_from >= 0) begin
          index = resend_from;
        end
        $display("sending again from vector %0d", index);
        drive_vector(index);
        index++;
      end else if (index > 300 && lfsr[2:0] == 3'd0) begin
        drive_idle();
      end else if (index > 300 && index % 97 == 0 && lfsr[5:3] == 3'd1) begin
        drive_idle();
        repeat (DECODER_LATENCY + 3) @(negedge clk);
      end else begin
        drive_vector(index);
        index++;
      end
      @(negedge clk);
    end
    drive_idle();

    // Drain
    repeat (DECODER_LATENCY + 4) @(negedge clk);
    if (pending_index.size() != 0) begin
      report_error($sformatf("%0d codewords never came out", pending_index.size()));
    end
    if (checked < vector_count) begin
      report_error($sformatf("checked %0d of %0d vectors", checked, vector_count));
    end
    finish_bench();
  end

  task automatic finish_bench();
    $display("checked %0d outputs over %0d cycles, %0d errors", checked, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // Stop a bench that hangs
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      report_error("watchdog expired");
      finish_bench();
    end
  end

endmodule

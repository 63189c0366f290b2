// Register block testbench

module reg_block_tb;

  localparam int HALF_PAR = 1000;
  localparam int PERIOD_REG = 4 * HALF_PAR;
  localparam int SETTLE = 200;
  localparam int FLUSH_CYCLES = 20;

  logic             clk_dfi;
  logic             clk_reg;
  logic             clk_par;
  logic             reset;
  logic             reset_par;
  logic             reg_req;
  logic             reg_write;
  logic [9:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [3:0]       cfg_read_lead;
  logic             cfg_stat_clear;
  logic [7:0][15:0] stat_corrected;
  logic [7:0][15:0] stat_uncorrectable;
  logic [7:0][15:0] stat_retry;
  logic [7:0][15:0] stat_protocol_error;
  logic [7:0][15:0] stat_failed_device;
  logic [7:0][2:0]  stat_last_device;
  logic [7:0]       stat_protocol_sticky;
  logic             flush_start;
  logic [7:0]       bank_flush_busy;
  logic [7:0]       bank_dirty_present;
  logic [7:0]       bank_writeback_pending;

  int errors;
  int requests;
  int acknowledgements;
  int flush_start_cycles;
  int stat_clear_cycles;

  reg_block u_dut (
    .clk_dfi                (clk_dfi),
    .clk_reg                (clk_reg),
    .reset                  (reset),
    .clk_par                (clk_par),
    .reset_par              (reset_par),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .cfg_read_lead          (cfg_read_lead),
    .cfg_stat_clear         (cfg_stat_clear),
    .stat_corrected         (stat_corrected),
    .stat_uncorrectable     (stat_uncorrectable),
    .stat_retry             (stat_retry),
    .stat_protocol_error    (stat_protocol_error),
    .stat_failed_device     (stat_failed_device),
    .stat_last_device       (stat_last_device),
    .stat_protocol_sticky   (stat_protocol_sticky),
    .flush_start            (flush_start),
    .bank_flush_busy        (bank_flush_busy),
    .bank_dirty_present     (bank_dirty_present),
    .bank_writeback_pending (bank_writeback_pending)
  );

  // Generate clk_dfi, clk_par and clk_reg with aligned rising edges
  initial begin
    clk_dfi = 1'b0;
    forever #(HALF_PAR / 2) clk_dfi = ~clk_dfi;
  end

  initial begin
    clk_par = 1'b0;
    forever #(HALF_PAR) clk_par = ~clk_par;
  end

  initial begin
    clk_reg = 1'b0;
    forever #(2 * HALF_PAR) clk_reg = ~clk_reg;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Check the acknowledgement protocol and the one-cycle pulses
  logic ack_previous;

  initial begin
    acknowledgements = 0;
    flush_start_cycles = 0;
    stat_clear_cycles = 0;
    ack_previous = 1'b0;
  end

  always @(posedge clk_reg) begin
    if (reg_ack === 1'b1) begin
      acknowledgements++;
      if (ack_previous === 1'b1) begin
        fail("reg_ack high for two cycles");
      end
      if (reg_req !== 1'b1) begin
        fail("reg_ack without a request");
      end
    end
    if (reset === 1'b0 && $isunknown({reg_ack, reg_rdata, cfg_read_lead, cfg_stat_clear, flush_start})) begin
      fail("unknown output out of reset");
    end
    if (flush_start === 1'b1) begin
      flush_start_cycles++;
    end
    if (cfg_stat_clear === 1'b1) begin
      stat_clear_cycles++;
    end
    ack_previous = reg_ack;
  end

  // Model the banks' flush, one bank busy for a while after each start
  int flush_remaining;

  initial begin
    flush_remaining = 0;
  end

  always @(posedge clk_par) begin
    if (flush_start === 1'b1 && flush_remaining == 0) begin
      flush_remaining = FLUSH_CYCLES;
    end else if (flush_remaining > 0) begin
      flush_remaining--;
    end
    #(SETTLE);
    bank_flush_busy = (flush_remaining > 0) ? 8'h08 : 8'h00;
  end

  // Run one request as the fabric does and return the read data
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;

    @(posedge clk_reg);
    #(SETTLE);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    requests++;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #(SETTLE);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 20);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledgement for address %03h", address));
    end
    read_data = reg_rdata;
    if (write && read_data !== 32'd0) begin
      fail($sformatf("write to %03h returned data %08h", address, read_data));
    end

    // Drop the request for one cycle
    @(posedge clk_reg);
    #(SETTLE);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 10'h3FF;
    reg_wdata = 32'hDEAD_BEEF;
    if (reg_ack !== 1'b0) begin
      fail("reg_ack still high after the request was seen");
    end
  endtask

  task automatic read_expect(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("read %03h gave %08h, expected %08h", address, value, expected));
    end
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  // Give every counter input its own value
  function automatic logic [15:0] counter_pattern(input int partition, input int counter);
    return 16'(16'h1000 * (counter + 1) + 16'h0111 * partition + 16'h0003);
  endfunction

  // Start a clk_par reset a given number of clk_par cycles after a clk_reg edge
  task automatic pulse_par_reset(input int offset, input int length);
    @(posedge clk_reg);
    repeat (offset) @(posedge clk_par);
    #(SETTLE);
    reset_par = 1'b1;
    repeat (length) @(posedge clk_par);
    #(SETTLE);
    reset_par = 1'b0;
    repeat (4) @(posedge clk_reg);
  endtask

  initial begin
    logic [31:0] expected;
    int          acks_before;

    errors = 0;
    requests = 0;
    reset = 1'b1;
    reset_par = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 10'd0;
    reg_wdata = 32'd0;
    bank_flush_busy = 8'h00;
    bank_dirty_present = 8'h00;
    bank_writeback_pending = 8'h00;
    stat_protocol_sticky = 8'h00;
    for (int partition = 0; partition < 8; partition++) begin
      stat_corrected[partition] = counter_pattern(partition, 0);
      stat_uncorrectable[partition] = counter_pattern(partition, 1);
      stat_retry[partition] = counter_pattern(partition, 2);
      stat_protocol_error[partition] = counter_pattern(partition, 3);
      stat_failed_device[partition] = counter_pattern(partition, 4);
      stat_last_device[partition] = 3'(7 - partition);
    end

    // Hold a request across the end of reset
    $display("reg_block_tb: request held through reset");
    repeat (3) @(posedge clk_reg);
    #(SETTLE);
    reg_req = 1'b1;
    reg_addr = 10'h000;
    repeat (4) @(posedge clk_reg);
    if (acknowledgements != 0) begin
      fail("acknowledged during reset");
    end
    #(SETTLE);
    reset = 1'b0;
    @(posedge clk_reg);
    #(SETTLE);
    if (reg_ack !== 1'b1 || reg_rdata !== 32'h50EC_0001) begin
      fail("request in the first cycle after reset not answered with the ID");
    end
    requests++;
    @(posedge clk_reg);
    #(SETTLE);
    reg_req = 1'b0;

    // Read the fixed registers
    $display("reg_block_tb: identification and reset values");
    read_expect(10'h000, 32'h50EC_0001);
    read_expect(10'h001, 32'h0000_0006);
    read_expect(10'h002, 32'h0000_0000);
    read_expect(10'h003, 32'h0000_0000);
    if (cfg_read_lead !== 4'd6) begin
      fail("cfg_read_lead not 6 after reset");
    end

    // Write every read lead value
    $display("reg_block_tb: read lead clamp");
    for (int value = 0; value < 16; value++) begin
      int clamped;
      clamped = (value == 0) ? 1 : (value > 12) ? 12 : value;
      write_register(10'h001, 32'hFFFF_FE00 | 32'(value));
      if (cfg_read_lead !== 4'(clamped)) begin
        fail($sformatf("read lead %0d written, cfg_read_lead %0d", value, cfg_read_lead));
      end
      read_expect(10'h001, 32'(clamped));
    end

    // Start a flush and follow its busy flag
    $display("reg_block_tb: flush");
    write_register(10'h001, 32'h0000_0005);
    flush_start_cycles = 0;
    write_register(10'h001, 32'h0000_0105);
    read_expect(10'h001, 32'h0000_0105);
    if (flush_start_cycles != 1) begin
      fail($sformatf("flush_start high for %0d clk_reg cycles", flush_start_cycles));
    end
    repeat (FLUSH_CYCLES / 2 + 2) @(posedge clk_reg);
    read_expect(10'h001, 32'h0000_0005);
    write_register(10'h001, 32'h0000_0005);
    if (flush_start_cycles != 1) begin
      fail("flush_start without bit 8 written");
    end

    // Check the statistics clear pulse
    $display("reg_block_tb: statistics clear");
    stat_clear_cycles = 0;
    write_register(10'h003, 32'h0000_0002);
    if (stat_clear_cycles != 0) begin
      fail("cfg_stat_clear without bit 0 written");
    end
    write_register(10'h003, 32'h0000_0001);
    if (stat_clear_cycles != 1) begin
      fail($sformatf("cfg_stat_clear high for %0d clk_reg cycles", stat_clear_cycles));
    end

    // Read every counter address
    $display("reg_block_tb: counters");
    for (int partition = 0; partition < 8; partition++) begin
      for (int counter = 0; counter < 8; counter++) begin
        case (counter)
          5:       expected = 32'(7 - partition);
          6, 7:    expected = 32'd0;
          default: expected = 32'(counter_pattern(partition, counter));
        endcase
        read_expect(10'(32'h100 + 8 * partition + counter), expected);
      end
    end

    // Check the protocol sticky bits and dirty_lost
    $display("reg_block_tb: status");
    stat_protocol_sticky = 8'hA5;
    read_expect(10'h002, 32'h0000_A500);
    for (int offset = 0; offset < 2; offset++) begin
      bank_dirty_present = 8'h04;
      pulse_par_reset(offset, 3);
      bank_dirty_present = 8'h00;
      read_expect(10'h002, 32'h0000_A501);
      write_register(10'h002, 32'h0000_FFFE);
      read_expect(10'h002, 32'h0000_A501);
      write_register(10'h002, 32'h0000_0001);
      read_expect(10'h002, 32'h0000_A500);
    end
    pulse_par_reset(1, 3);
    read_expect(10'h002, 32'h0000_A500);

    // Count a writeback still buffered as dirty data
    bank_writeback_pending = 8'h20;
    pulse_par_reset(1, 2);
    bank_writeback_pending = 8'h00;
    read_expect(10'h002, 32'h0000_A501);
    write_register(10'h002, 32'h0000_0001);
    read_expect(10'h002, 32'h0000_A500);

    // Clear dirty_lost in the middle of a long clk_par reset
    bank_dirty_present = 8'h80;
    @(posedge clk_par);
    #(SETTLE);
    reset_par = 1'b1;
    repeat (6) @(posedge clk_reg);
    bank_dirty_present = 8'h00;
    write_register(10'h002, 32'h0000_0001);
    read_expect(10'h002, 32'h0000_A500);
    #(SETTLE);
    reset_par = 1'b0;
    read_expect(10'h002, 32'h0000_A500);
    stat_protocol_sticky = 8'h00;

    // Try unmapped addresses
    $display("reg_block_tb: unmapped addresses");
    write_register(10'h001, 32'h0000_0009);
    write_register(10'h004, 32'h0000_0003);
    write_register(10'h101, 32'h0000_0003);
    write_register(10'h3FF, 32'hFFFF_FFFF);
    read_expect(10'h001, 32'h0000_0009);
    read_expect(10'h004, 32'h0000_0000);
    read_expect(10'h0FF, 32'h0000_0000);
    read_expect(10'h140, 32'h0000_0000);
    read_expect(10'h201, 32'h0000_0000);
    read_expect(10'h3FF, 32'h0000_0000);
    read_expect(10'h101, 32'(counter_pattern(0, 1)));

    // Reset the clk_reg domain alone
    $display("reg_block_tb: clk_reg reset");
    bank_dirty_present = 8'h01;
    pulse_par_reset(0, 3);
    bank_dirty_present = 8'h00;
    write_register(10'h001, 32'h0000_0003);
    @(posedge clk_reg);
    #(SETTLE);
    reset = 1'b1;
    acks_before = acknowledgements;
    reg_req = 1'b1;
    reg_addr = 10'h001;
    repeat (3) @(posedge clk_reg);
    if (acknowledgements != acks_before) begin
      fail("acknowledged during the clk_reg reset");
    end
    #(SETTLE);
    reset = 1'b0;
    @(posedge clk_reg);
    #(SETTLE);
    if (reg_ack !== 1'b1 || reg_rdata !== 32'h0000_0006) begin
      fail("CONTROL not at its reset value after the clk_reg reset");
    end
    requests++;
    @(posedge clk_reg);
    #(SETTLE);
    reg_req = 1'b0;
    read_expect(10'h002, 32'h0000_0000);

    repeat (2) @(posedge clk_reg);
    if (acknowledgements != requests) begin
      fail($sformatf("%0d requests, %0d acknowledgements", requests, acknowledgements));
    end
    $display("reg_block_tb: %0d requests acknowledged", acknowledgements);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL, %0d errors", errors);
    end
  end

  // Stop a hung run
  initial begin
    #(5000 * PERIOD_REG);
    $fatal(1, "BENCH FAIL, timeout");
  end

endmodule

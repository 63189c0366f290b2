// Register block testbench

module reg_block_tb;

  localparam int HALF_DFI = 500;
  localparam int PERIOD_REG = 8 * HALF_DFI;
  localparam int SETTLE = 200;
  localparam int FLUSH_CYCLES = 20;

  logic             clk_dfi;
  logic             clk_reg;
  logic             clk_par;
  logic             dfi_sync;
  logic             reset;
  logic             reset_dfi_reg;
  logic             reset_par_reg;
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
    .reset_dfi_reg          (reset_dfi_reg),
    .reset_par_reg          (reset_par_reg),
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

  // Generate clk_dfi and number its rising edges
  int cycle;

  initial begin
    clk_dfi = 1'b0;
    forever #(HALF_DFI) clk_dfi = ~clk_dfi;
  end

  // Divide clk_dfi by two and by four with aligned rising edges, realigned by dfi_sync
  // A pulse sampled at edge E restarts clk_par low at E+1. clk_reg then rises
  // at E+2 from a low phase, or at E+6 after finishing a high phase, which
  // stretches its period to 6 or 7 cycles.
  logic       sync_sampled;
  logic [1:0] reg_count;
  int         reg_rise_due;

  initial begin
    cycle = 0;
    dfi_sync = 1'b0;
    sync_sampled = 1'b0;
    clk_par = 1'b0;
    reg_count = 2'd1;
    reg_rise_due = 0;
  end

  always @(posedge clk_dfi) begin
    cycle++;
    if (sync_sampled) begin
      clk_par <= 1'b0;
      reg_rise_due = reg_count[1] ? cycle + 5 : cycle + 1;
      reg_count <= reg_count[1] ? reg_count + 2'd1 : 2'd1;
    end else begin
      clk_par <= ~clk_par;
      if (reg_count != 2'd1 || cycle >= reg_rise_due) begin
        reg_count <= reg_count + 2'd1;
      end
    end
    sync_sampled <= dfi_sync;
  end

  assign clk_reg = reg_count[1];

  // Record the clk_reg periods that the realignments give
  int reg_rise_cycle;
  int stretched_six;
  int stretched_seven;

  initial begin
    reg_rise_cycle = 0;
    stretched_six = 0;
    stretched_seven = 0;
  end

  always @(posedge clk_reg) begin
    if (cycle - reg_rise_cycle == 6) begin
      stretched_six++;
    end
    if (cycle - reg_rise_cycle == 7) begin
      stretched_seven++;
    end
    reg_rise_cycle = cycle;
  end

  // Bring reset_par onto clk_reg as the block's synchronizer does
  logic par_reg_retime;

  always @(posedge clk_reg) begin
    par_reg_retime <= reset_par;
    reset_par_reg <= par_reg_retime;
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

  // Set dirty_lost through a clk_par reset with a dirty bank
  task automatic lose_entry();
    bank_dirty_present = 8'h40;
    pulse_par_reset(1, 3);
    bank_dirty_present = 8'h00;
  endtask

  // Hold a request raised inside a clk_reg reset and check that it is served once the reset ends
  // With lose set, a clk_par reset with a dirty bank starts as the request is raised.
  task automatic request_across_reset(input bit write, input logic [9:0] address, input logic [31:0] data,
                                      input logic [3:0] lead, input bit lose, output logic [31:0] read_data);
    int acks_before;
    @(posedge clk_reg);
    #(SETTLE);
    reset = 1'b1;
    acks_before = acknowledgements;
    repeat (2) @(posedge clk_reg);
    #(SETTLE);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    requests++;
    if (lose) begin
      bank_dirty_present = 8'h10;
      reset_par = 1'b1;
    end
    for (int edge_count = 0; edge_count < 3; edge_count++) begin
      @(posedge clk_reg);
      #(SETTLE);
      if (cfg_read_lead !== lead) begin
        fail($sformatf("cfg_read_lead %0d during the clk_reg reset, expected %0d", cfg_read_lead, lead));
      end
      if (edge_count == 0) begin
        bank_dirty_present = 8'h00;
      end
      if (edge_count == 1) begin
        reset_par = 1'b0;
      end
    end
    if (acknowledgements != acks_before) begin
      fail("acknowledged during the clk_reg reset");
    end
    reset = 1'b0;
    @(posedge clk_reg);
    #(SETTLE);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("request to %03h held across the clk_reg reset not answered in its first cycle", address));
    end
    read_data = reg_rdata;
    @(posedge clk_reg);
    #(SETTLE);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 10'h3FF;
  endtask

  // Put a set of the three domains in reset for a few clk_reg cycles, with a dirty bank
  task automatic pulse_domains(input bit reg_domain, input bit dfi_domain, input bit par_domain);
    bank_dirty_present = 8'h01;
    @(posedge clk_reg);
    #(SETTLE);
    reset = reg_domain;
    reset_dfi_reg = dfi_domain;
    reset_par = par_domain;
    @(posedge clk_par);
    #(SETTLE);
    bank_dirty_present = 8'h00;
    repeat (6) @(posedge clk_reg);
    #(SETTLE);
    reset = 1'b0;
    reset_dfi_reg = 1'b0;
    reset_par = 1'b0;
    repeat (4) @(posedge clk_reg);
  endtask

  // Start a clk_par reset with a dirty bank, the clk_reg reset starting offset clk_reg cycles after it
  task automatic loss_under_reg_reset(input int offset);
    int par_start;
    int reg_start;
    par_start = (offset < 0) ? -offset : 0;
    reg_start = (offset < 0) ? 0 : offset;
    bank_dirty_present = 8'h02;
    for (int step = 0; step <= 4 + (par_start > reg_start ? par_start : reg_start); step++) begin
      @(posedge clk_reg);
      #(SETTLE);
      if (step == par_start + 1) begin
        bank_dirty_present = 8'h00;
      end
      if (step == par_start) begin
        reset_par = 1'b1;
      end
      if (step == par_start + 2) begin
        reset_par = 1'b0;
      end
      if (step == reg_start) begin
        reset = 1'b1;
      end
      if (step == reg_start + 4) begin
        reset = 1'b0;
      end
    end
    repeat (4) @(posedge clk_reg);
  endtask

  // Raise a clk_par reset at the next clk_par edge that is also a clk_reg edge, or with between set one that is not
  task automatic start_loss(input bit between);
    forever begin
      @(posedge clk_par);
      #(SETTLE);
      if ((reg_rise_cycle == cycle) != between) begin
        break;
      end
    end
    reset_par = 1'b1;
  endtask

  // Clear the dirty flags at the first clk_par edge of the reset, as the banks do
  task automatic clear_dirty();
    @(posedge clk_par);
    #(SETTLE);
    bank_dirty_present = 8'h00;
  endtask

  // Start a clk_par reset with a dirty bank and realign the dividers delay cycles later
  // between picks a clk_par edge that is not also a clk_reg edge.
  task automatic loss_with_sync(input bit between, input int delay);
    bank_dirty_present = 8'h04;
    start_loss(between);
    fork
      clear_dirty();
      begin
        repeat (delay) @(posedge clk_dfi);
        #(SETTLE);
        dfi_sync = 1'b1;
        @(posedge clk_dfi);
        #(SETTLE);
        dfi_sync = 1'b0;
      end
    join
    repeat (4) @(posedge clk_par);
    #(SETTLE);
    reset_par = 1'b0;
    repeat (4) @(posedge clk_reg);
  endtask

  // Raise a clk_par reset with a dirty bank, and a STATUS request offset clk_reg edges later
  // The request meets the clk_reg edge offset+1 after the reset starts. A
  // read returns dirty_lost as it was before that edge, and after a write-1
  // clear the bit is read back.
  task automatic probe_loss(input bit between, input int offset, input bit write, output logic value);
    logic [31:0] data;
    bank_dirty_present = 8'h08;
    start_loss(between);
    fork
      clear_dirty();
      begin
        repeat (offset) @(posedge clk_reg);
        if (offset > 0) begin
          #(SETTLE);
        end
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = 10'h002;
        reg_wdata = 32'h0000_0001;
        requests++;
        @(posedge clk_reg);
        #(SETTLE);
        if (reg_ack !== 1'b1) begin
          fail("STATUS request not answered in the next clk_reg cycle");
        end
        value = reg_rdata[0];
        @(posedge clk_reg);
        #(SETTLE);
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 10'h3FF;
      end
    join
    repeat (2) @(posedge clk_par);
    #(SETTLE);
    reset_par = 1'b0;
    repeat (4) @(posedge clk_reg);
    if (write) begin
      access(1'b0, 10'h002, 32'd0, data);
      value = data[0];
    end
    write_register(10'h002, 32'h0000_0001);
    read_expect(10'h002, 32'h0000_0000);
  endtask

  initial begin
    logic [31:0] expected;
    logic [31:0] value;
    logic        seen;
    int          first_seen;

    errors = 0;
    requests = 0;
    reset = 1'b1;
    reset_dfi_reg = 1'b1;
    reset_par = 1'b1;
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

    // Hold a request across the end of the power-on reset
    $display("reg_block_tb: request held through the power-on reset");
    repeat (3) @(posedge clk_reg);
    #(SETTLE);
    reg_req = 1'b1;
    reg_addr = 10'h000;
    repeat (2) @(posedge clk_reg);
    #(SETTLE);
    reset_par = 1'b0;
    reset_dfi_reg = 1'b0;
    repeat (2) @(posedge clk_reg);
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
    $display("reg_block_tb: identification and power-on values");
    read_expect(10'h000, 32'h50EC_0001);
    read_expect(10'h001, 32'h0000_0006);
    read_expect(10'h002, 32'h0000_0000);
    read_expect(10'h003, 32'h0000_0000);
    if (cfg_read_lead !== 4'd6) begin
      fail("cfg_read_lead not 6 after power-on");
    end

    // Write every read lead value
    $display("reg_block_tb: read lead clamp");
    for (int lead = 0; lead < 16; lead++) begin
      int clamped;
      clamped = (lead == 0) ? 1 : (lead > 12) ? 12 : lead;
      write_register(10'h001, 32'hFFFF_FE00 | 32'(lead));
      if (cfg_read_lead !== 4'(clamped)) begin
        fail($sformatf("read lead %0d written, cfg_read_lead %0d", lead, cfg_read_lead));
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

    // Reset the clk_reg domain alone with dirty_lost set and a CONTROL read held across it
    $display("reg_block_tb: clk_reg reset keeps read_lead and dirty_lost");
    lose_entry();
    write_register(10'h001, 32'h0000_0003);
    request_across_reset(1'b0, 10'h001, 32'd0, 4'd3, 1'b0, value);
    if (value !== 32'h0000_0003) begin
      fail($sformatf("CONTROL read across the clk_reg reset gave %08h, expected the lead written", value));
    end
    read_expect(10'h002, 32'h0000_0001);

    // Hold writes of CONTROL and STATUS across clk_reg resets
    $display("reg_block_tb: writes held across clk_reg resets");
    request_across_reset(1'b1, 10'h001, 32'h0000_000B, 4'd3, 1'b0, value);
    if (cfg_read_lead !== 4'd11) begin
      fail($sformatf("CONTROL write held across the clk_reg reset left cfg_read_lead %0d", cfg_read_lead));
    end
    read_expect(10'h001, 32'h0000_000B);
    request_across_reset(1'b1, 10'h002, 32'h0000_0001, 4'd11, 1'b0, value);
    read_expect(10'h002, 32'h0000_0000);

    // Clear with a write held across a clk_reg reset in which an entry is lost, the set coming first
    request_across_reset(1'b1, 10'h002, 32'h0000_0001, 4'd11, 1'b1, value);
    read_expect(10'h002, 32'h0000_0000);
    lose_entry();
    read_expect(10'h002, 32'h0000_0001);
    write_register(10'h002, 32'h0000_0001);

    // Reset clk_reg with each other domain, and those two without clk_reg
    $display("reg_block_tb: resets of two domains");
    lose_entry();
    pulse_domains(1'b1, 1'b1, 1'b0);
    read_expect(10'h001, 32'h0000_000B);
    read_expect(10'h002, 32'h0000_0001);
    write_register(10'h002, 32'h0000_0001);
    pulse_domains(1'b1, 1'b0, 1'b1);
    read_expect(10'h001, 32'h0000_000B);
    read_expect(10'h002, 32'h0000_0001);
    write_register(10'h002, 32'h0000_0001);
    pulse_domains(1'b0, 1'b1, 1'b1);
    read_expect(10'h001, 32'h0000_000B);
    read_expect(10'h002, 32'h0000_0001);
    write_register(10'h002, 32'h0000_0001);
    read_expect(10'h002, 32'h0000_0000);

    // Lose an entry with the clk_reg reset before, over or after the start of the clk_par reset
    $display("reg_block_tb: loss under a clk_reg reset");
    for (int offset = -5; offset <= 3; offset++) begin
      write_register(10'h001, 32'(offset + 7));
      loss_under_reg_reset(offset);
      read_expect(10'h001, 32'(offset + 7));
      access(1'b0, 10'h002, 32'd0, value);
      if (value !== 32'h0000_0001) begin
        fail($sformatf("dirty_lost %0d with the clk_reg reset starting %0d clk_reg cycles %0s the clk_par reset",
                       value[0], offset < 0 ? -offset : offset, offset < 0 ? "before" : "after"));
      end
      write_register(10'h002, 32'h0000_0001);
    end

    // Reset all three domains at once with dirty_lost set and a lead written
    $display("reg_block_tb: all three domains in reset");
    write_register(10'h001, 32'h0000_0009);
    lose_entry();
    read_expect(10'h002, 32'h0000_0001);
    pulse_domains(1'b1, 1'b1, 1'b1);
    if (cfg_read_lead !== 4'd6) begin
      fail($sformatf("cfg_read_lead %0d after a reset of all three domains", cfg_read_lead));
    end
    read_expect(10'h001, 32'h0000_0006);
    read_expect(10'h002, 32'h0000_0000);

    // See a loss at every clk_par phase with the dividers realigned 0 to 7 cycles after it
    $display("reg_block_tb: loss against dfi_sync realignments");
    write_register(10'h001, 32'h0000_0004);
    for (int between = 0; between < 2; between++) begin
      for (int delay = 0; delay < 8; delay++) begin
        loss_with_sync(between[0], delay);
        access(1'b0, 10'h002, 32'd0, value);
        if (value !== 32'h0000_0001) begin
          fail($sformatf("loss missed with dfi_sync %0d cycles after a clk_par reset %0s", delay,
                         between ? "between clk_reg edges" : "on a clk_reg edge"));
        end
        write_register(10'h002, 32'h0000_0001);
        read_expect(10'h002, 32'h0000_0000);
      end
    end
    $display("reg_block_tb: clk_reg periods of 6 cycles %0d times, of 7 cycles %0d times", stretched_six,
             stretched_seven);
    if (stretched_six == 0 || stretched_seven == 0) begin
      fail("the realignments stretched no clk_reg period to 6 or to 7 cycles");
    end
    read_expect(10'h001, 32'h0000_0004);

    // Find the clk_reg edge that sets dirty_lost, then meet it with a write-1 clear
    $display("reg_block_tb: write-1 clear meeting the set");
    for (int between = 0; between < 2; between++) begin
      first_seen = -1;
      for (int offset = 0; offset < 4; offset++) begin
        probe_loss(between[0], offset, 1'b0, seen);
        if (seen === 1'b1 && first_seen < 0) begin
          first_seen = offset;
        end else if (seen !== 1'b1 && first_seen >= 0) begin
          fail($sformatf("dirty_lost read 1 and then 0 during one loss, offset %0d", offset));
        end
      end
      $display("reg_block_tb: dirty_lost set at clk_reg edge %0d after a clk_par reset %0s", first_seen,
               between ? "between clk_reg edges" : "on a clk_reg edge");
      if (first_seen <= 0) begin
        fail($sformatf("dirty_lost first read as set at offset %0d", first_seen));
      end else begin
        probe_loss(between[0], first_seen - 1, 1'b1, seen);
        if (seen !== 1'b1) begin
          fail("write-1 clear in the cycle of the set cleared dirty_lost");
        end
        probe_loss(between[0], first_seen, 1'b1, seen);
        if (seen !== 1'b0) begin
          fail("write-1 clear in the cycle after the set left dirty_lost set");
        end
        if (first_seen >= 2) begin
          probe_loss(between[0], first_seen - 2, 1'b1, seen);
          if (seen !== 1'b1) begin
            fail("write-1 clear before the set left dirty_lost clear");
          end
        end
      end
    end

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

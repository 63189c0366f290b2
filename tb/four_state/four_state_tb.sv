// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam int PARTITIONS = 8;
  localparam realtime HALF_DFI = 0.5;
  localparam int SYNC_CYCLES = 8;
  localparam int RESET_CYCLES = 32;
  localparam int FIRST_CHECK = 300;
  localparam int SECOND_CHECK = 1300;

  logic clk_dfi;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic dfi_sync;
  logic rst_dfi_n;
  logic rst_par_n;
  logic rst_reg_n;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  logic [319:0] dfi_wrdata [PARTITIONS];
  logic         dfi_wrdata_en [PARTITIONS];
  logic [319:0] dfi_rddata [PARTITIONS];
  logic         dfi_rddata_valid [PARTITIONS];
  logic         host_req_valid [PARTITIONS];
  logic         host_req_ready [PARTITIONS];
  logic [1:0]   host_req_kind [PARTITIONS];
  logic [7:0]   host_req_tag [PARTITIONS];
  logic [31:0]  host_req_addr [PARTITIONS];
  logic [255:0] host_req_data [PARTITIONS];
  logic         host_rsp_valid [PARTITIONS];
  logic         host_rsp_ready [PARTITIONS];
  logic [2:0]   host_rsp_status [PARTITIONS];
  logic [7:0]   host_rsp_tag [PARTITIONS];
  logic [255:0] host_rsp_data [PARTITIONS];
  logic         host_wack_valid [PARTITIONS];
  logic [7:0]   host_wack_tag [PARTITIONS];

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

  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  int cycle;
  int errors;
  string unknown_seen [string];

`define PARTITION_PORTS(n) \
    .dfi``n``_wrdata       (dfi_wrdata[n]), \
    .dfi``n``_wrdata_en    (dfi_wrdata_en[n]), \
    .dfi``n``_rddata       (dfi_rddata[n]), \
    .dfi``n``_rddata_valid (dfi_rddata_valid[n]), \
    .host``n``_req_valid   (host_req_valid[n]), \
    .host``n``_req_ready   (host_req_ready[n]), \
    .host``n``_req_kind    (host_req_kind[n]), \
    .host``n``_req_tag     (host_req_tag[n]), \
    .host``n``_req_addr    (host_req_addr[n]), \
    .host``n``_req_data    (host_req_data[n]), \
    .host``n``_rsp_valid   (host_rsp_valid[n]), \
    .host``n``_rsp_ready   (host_rsp_ready[n]), \
    .host``n``_rsp_status  (host_rsp_status[n]), \
    .host``n``_rsp_tag     (host_rsp_tag[n]), \
    .host``n``_rsp_data    (host_rsp_data[n]), \
    .host``n``_wack_valid  (host_wack_valid[n]), \
    .host``n``_wack_tag    (host_wack_tag[n]),

  sorachi_ecc u_dut (
    .clk_dfi         (clk_dfi),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .dfi_sync        (dfi_sync),
    .rst_dfi_n       (rst_dfi_n),
    .rst_par_n       (rst_par_n),
    .rst_reg_n       (rst_reg_n),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    `PARTITION_PORTS(0)
    `PARTITION_PORTS(1)
    `PARTITION_PORTS(2)
    `PARTITION_PORTS(3)
    `PARTITION_PORTS(4)
    `PARTITION_PORTS(5)
    `PARTITION_PORTS(6)
    `PARTITION_PORTS(7)
    .sched_req_valid (sched_req_valid),
    .sched_req_ready (sched_req_ready),
    .sched_req_write (sched_req_write),
    .sched_req_bank  (sched_req_bank),
    .sched_req_addr  (sched_req_addr),
    .sched_req_data  (sched_req_data),
    .sched_req_last  (sched_req_last),
    .sched_rsp_valid (sched_rsp_valid),
    .sched_rsp_bank  (sched_rsp_bank),
    .sched_rsp_error (sched_rsp_error),
    .sched_rsp_data  (sched_rsp_data),
    .sched_rsp_last  (sched_rsp_last),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

`undef PARTITION_PORTS

  // Generate clk_dfi and number its cycles
  initial begin
    clk_dfi = 1'b0;
    forever #(HALF_DFI) clk_dfi = ~clk_dfi;
  end

  initial cycle = 0;

  always @(posedge clk_dfi) begin
    cycle <= cycle + 1;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_dfi);
  endtask

  // Record an unknown output once, with the cycle it was first seen
  function automatic void check_output(input string name, input logic [127:0] value,
                                       input int width, input string when);
    logic [127:0] mask;

    mask = (128'd1 << width) - 1;
    if ($isunknown(value & mask) && !unknown_seen.exists(name)) begin
      unknown_seen[name] = $sformatf("cycle %0d (%s)", cycle, when);
      errors++;
      $display("ERROR cycle %0d: %s is %0h %s", cycle, name, value & mask, when);
    end
  endfunction

  function automatic void check_outputs(input string when);
    for (int n = 0; n < PARTITIONS; n++) begin
      check_output($sformatf("dfi%0d_wrdata_en", n), dfi_wrdata_en[n], 1, when);
      check_output($sformatf("host%0d_req_ready", n), host_req_ready[n], 1, when);
      check_output($sformatf("host%0d_rsp_valid", n), host_rsp_valid[n], 1, when);
      check_output($sformatf("host%0d_rsp_status", n), host_rsp_status[n], 3, when);
      check_output($sformatf("host%0d_wack_valid", n), host_wack_valid[n], 1, when);
    end
    check_output("sched_req_valid", sched_req_valid, 1, when);
    check_output("sched_req_write", sched_req_write, 1, when);
    check_output("sched_req_last", sched_req_last, 1, when);
    check_output("sched_req_bank", sched_req_bank, 3, when);
    check_output("sched_req_addr", sched_req_addr, 32, when);
    check_output("sched_req_data", sched_req_data, 128, when);
    check_output("reg_ack", reg_ack, 1, when);
  endfunction

  // Watch the outputs every cycle between the two checks
  bit watching;

  always @(negedge clk_dfi) begin
    if (watching) begin
      check_outputs("while idle");
    end
  end

  initial begin
    errors = 0;
    watching = 1'b0;

    // Hold every input at 0 and the resets asserted
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    dfi_sync = 1'b0;
    rst_dfi_n = 1'b0;
    rst_par_n = 1'b0;
    rst_reg_n = 1'b0;
    for (int n = 0; n < PARTITIONS; n++) begin
      dfi_rddata[n] = '0;
      dfi_rddata_valid[n] = 1'b0;
      host_req_valid[n] = 1'b0;
      host_req_kind[n] = '0;
      host_req_tag[n] = '0;
      host_req_addr[n] = '0;
      host_req_data[n] = '0;
      host_rsp_ready[n] = 1'b0;
    end
    sched_req_ready = 1'b0;
    sched_rsp_valid = 1'b0;
    sched_rsp_bank = '0;
    sched_rsp_error = 1'b0;
    sched_rsp_data = '0;
    sched_rsp_last = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // Start the dividers, which have no reset, with one dfi_sync pulse
    wait_cycles(SYNC_CYCLES);
    dfi_sync = 1'b1;
    wait_cycles(1);
    dfi_sync = 1'b0;
    $display("four_state_tb: dfi_sync pulse done at cycle %0d", cycle);

    // Let every synchronizer see its reset on its own clock, then release
    wait_cycles(RESET_CYCLES);
    rst_dfi_n = 1'b1;
    rst_par_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("four_state_tb: resets released at cycle %0d", cycle);

    wait_cycles(FIRST_CHECK);
    check_outputs("after reset");

    // Confirm that every partition has left its reset
    for (int n = 0; n < PARTITIONS; n++) begin
      if (host_req_ready[n] !== 1'b1) begin
        errors++;
        $display("ERROR cycle %0d: host%0d_req_ready is %b after reset", cycle, n, host_req_ready[n]);
      end
    end
    $display("four_state_tb: first check at cycle %0d, %0d unknown outputs", cycle, errors);

    watching = 1'b1;
    wait_cycles(SECOND_CHECK - FIRST_CHECK);
    watching = 1'b0;
    check_outputs("at the end");
    $display("four_state_tb: second check at cycle %0d, %0d unknown outputs", cycle, errors);

    foreach (unknown_seen[name]) begin
      $display("four_state_tb: unknown %s from %s", name, unknown_seen[name]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d unknown control outputs", errors);
    end
  end

endmodule

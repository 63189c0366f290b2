// Four-state reset testbench of the partition

`timescale 1ns / 1ps

module subchannel_four_state_tb;

  localparam realtime HALF_DFI = 0.5;
  localparam int RESET_CYCLES = 32;
  localparam int FIRST_CHECK = 300;
  localparam int SECOND_CHECK = 1300;
  localparam logic [3:0] READ_LEAD = 4'd6;

  logic         clk_dfi;
  logic         clk_par;
  logic         rst_dfi_n;
  logic         rst_par_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic [319:0] dfi_wrdata;
  logic         dfi_wrdata_en;
  logic [319:0] dfi_rddata;
  logic         dfi_rddata_valid;

  logic         host_req_valid;
  logic         host_req_ready;
  logic [1:0]   host_req_kind;
  logic [7:0]   host_req_tag;
  logic [31:0]  host_req_addr;
  logic [255:0] host_req_data;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [2:0]   host_rsp_status;
  logic [7:0]   host_rsp_tag;
  logic [255:0] host_rsp_data;
  logic         host_wack_valid;
  logic [7:0]   host_wack_tag;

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

`define LANE_SIGNALS(k) \
  logic         ftq``k``_reset; \
  logic         ftq``k``_req_valid; \
  logic         ftq``k``_req_write; \
  logic [31:0]  ftq``k``_req_addr; \
  logic [127:0] ftq``k``_req_data; \
  logic         ftq``k``_req_last; \
  logic         ftq``k``_req_ready; \
  logic         ftq``k``_rsp_valid; \
  logic         ftq``k``_rsp_write; \
  logic         ftq``k``_rsp_error; \
  logic [127:0] ftq``k``_rsp_data; \
  logic         ftq``k``_rsp_last; \
  logic         ftr``k``_reset; \
  logic         ftr``k``_req_valid; \
  logic         ftr``k``_req_write; \
  logic [31:0]  ftr``k``_req_addr; \
  logic [127:0] ftr``k``_req_data; \
  logic         ftr``k``_req_last; \
  logic         ftr``k``_req_ready; \
  logic         ftr``k``_rsp_valid; \
  logic         ftr``k``_rsp_write; \
  logic         ftr``k``_rsp_error; \
  logic [127:0] ftr``k``_rsp_data; \
  logic         ftr``k``_rsp_last;

  `LANE_SIGNALS(1)
  `LANE_SIGNALS(2)
  `LANE_SIGNALS(3)

`undef LANE_SIGNALS

  logic [3:0]   cfg_read_lead;
  logic         cfg_stat_clear;
  logic [15:0]  stat_corrected;
  logic [15:0]  stat_uncorrectable;
  logic [15:0]  stat_retry;
  logic [15:0]  stat_protocol_error;
  logic [15:0]  stat_failed_device;
  logic [2:0]   stat_last_device;
  logic         stat_protocol_sticky;

  int    cycle;
  int    errors;
  string unknown_seen [string];

  subchannel u_dut (.*);

  // Generate clk_dfi, and clk_par from it as the top does
  initial begin
    clk_dfi = 1'b0;
    forever #(HALF_DFI) clk_dfi = ~clk_dfi;
  end

  initial begin
    clk_par = 1'b0;
    cycle = 0;
  end

  always @(posedge clk_dfi) begin
    clk_par <= ~clk_par;
    cycle <= cycle + 1;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_dfi);
  endtask

  // Record an unknown output once, with the cycle it was first seen
  function automatic void check_output(input string name, input logic [2:0] value,
                                       input string when);
    if ($isunknown(value) && !unknown_seen.exists(name)) begin
      unknown_seen[name] = $sformatf("cycle %0d (%s)", cycle, when);
      errors++;
      $display("ERROR cycle %0d: %s is %b %s", cycle, name, value, when);
    end
  endfunction

  function automatic void check_outputs(input string when);
    check_output("dfi_wrdata_en", dfi_wrdata_en, when);
    check_output("host_req_ready", host_req_ready, when);
    check_output("host_rsp_valid", host_rsp_valid, when);
    check_output("host_rsp_status", host_rsp_status, when);
    check_output("host_wack_valid", host_wack_valid, when);
    check_output("cs_reset", cs_reset, when);
    check_output("cs_req_valid", cs_req_valid, when);
    check_output("cs_req_write", cs_req_write, when);
    check_output("cs_req_last", cs_req_last, when);
    check_output("stat_protocol_sticky", stat_protocol_sticky, when);
    check_output("ftq1_req_ready", ftq1_req_ready, when);
    check_output("ftq1_rsp", {ftq1_rsp_valid, ftq1_rsp_write, ftq1_rsp_last}, when);
    check_output("ftq2_req_ready", ftq2_req_ready, when);
    check_output("ftq2_rsp", {ftq2_rsp_valid, ftq2_rsp_write, ftq2_rsp_last}, when);
    check_output("ftq3_req_ready", ftq3_req_ready, when);
    check_output("ftq3_rsp", {ftq3_rsp_valid, ftq3_rsp_write, ftq3_rsp_last}, when);
    check_output("ftr1_req", {ftr1_reset, ftr1_req_valid, ftr1_req_write}, when);
    check_output("ftr1_req_last", ftr1_req_last, when);
    check_output("ftr2_req", {ftr2_reset, ftr2_req_valid, ftr2_req_write}, when);
    check_output("ftr2_req_last", ftr2_req_last, when);
    check_output("ftr3_req", {ftr3_reset, ftr3_req_valid, ftr3_req_write}, when);
    check_output("ftr3_req_last", ftr3_req_last, when);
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

    // Hold every input at 0, but the read lead at its reset value
    rst_dfi_n = 1'b0;
    rst_par_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    dfi_rddata = '0;
    dfi_rddata_valid = 1'b0;
    host_req_valid = 1'b0;
    host_req_kind = '0;
    host_req_tag = '0;
    host_req_addr = '0;
    host_req_data = '0;
    host_rsp_ready = 1'b0;
    {cs_req_ready, cs_rsp_valid, cs_rsp_write, cs_rsp_error, cs_rsp_data, cs_rsp_last} = '0;
    {ftq1_reset, ftq1_req_valid, ftq1_req_write, ftq1_req_addr, ftq1_req_data, ftq1_req_last} = '0;
    {ftq2_reset, ftq2_req_valid, ftq2_req_write, ftq2_req_addr, ftq2_req_data, ftq2_req_last} = '0;
    {ftq3_reset, ftq3_req_valid, ftq3_req_write, ftq3_req_addr, ftq3_req_data, ftq3_req_last} = '0;
    {ftr1_req_ready, ftr1_rsp_valid, ftr1_rsp_write, ftr1_rsp_error, ftr1_rsp_data, ftr1_rsp_last} = '0;
    {ftr2_req_ready, ftr2_rsp_valid, ftr2_rsp_write, ftr2_rsp_error, ftr2_rsp_data, ftr2_rsp_last} = '0;
    {ftr3_req_ready, ftr3_rsp_valid, ftr3_rsp_write, ftr3_rsp_error, ftr3_rsp_data, ftr3_rsp_last} = '0;
    cfg_read_lead = READ_LEAD;
    cfg_stat_clear = 1'b0;

    // Let every synchronizer see its reset on its own clock, then release
    wait_cycles(RESET_CYCLES);
    rst_dfi_n = 1'b1;
    rst_par_n = 1'b1;
    $display("subchannel_four_state_tb: resets released at cycle %0d", cycle);

    wait_cycles(FIRST_CHECK);
    check_outputs("after reset");
    if (host_req_ready !== 1'b1 || cs_reset !== 1'b0) begin
      errors++;
      $display("ERROR cycle %0d: partition still in reset (host_req_ready %b, cs_reset %b)",
               cycle, host_req_ready, cs_reset);
    end
    $display("subchannel_four_state_tb: first check at cycle %0d, %0d errors", cycle, errors);

    watching = 1'b1;
    wait_cycles(SECOND_CHECK - FIRST_CHECK);
    watching = 1'b0;
    check_outputs("at the end");
    $display("subchannel_four_state_tb: second check at cycle %0d, %0d errors", cycle, errors);

    foreach (unknown_seen[name]) begin
      $display("subchannel_four_state_tb: unknown %s from %s", name, unknown_seen[name]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
  end

endmodule

// Sorachi-ECC block testbench

`timescale 1ns / 1ps

module sorachi_ecc_tb;
  import tb_pkg::*;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_STAT_CLEAR = 10'h003;
  localparam logic [9:0] REG_COUNTER = 10'h100;

  real period_ns = 1.0;
  real half_period = 0.5;
  int watchdog_cycles = 16000;

  logic clk_dfi = 0;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic dfi_sync = 0;
  logic rst_dfi_n = 0;
  logic rst_par_n = 0;
  logic rst_reg_n = 0;
  logic [71:0] scan_in = '0;
  wire [71:0] scan_out;

  wire [319:0] dfi_wrdata [8];
  wire dfi_wrdata_en [8];
  wire [319:0] dfi_rddata [8];
  wire dfi_rddata_valid [8];
  wire host_req_valid [8];
  wire host_req_ready [8];
  wire [1:0] host_req_kind [8];
  wire [7:0] host_req_tag [8];
  wire [31:0] host_req_addr [8];
  wire [255:0] host_req_data [8];
  wire host_rsp_valid [8];
  wire host_rsp_ready [8];
  wire [2:0] host_rsp_status [8];
  wire [7:0] host_rsp_tag [8];
  wire [255:0] host_rsp_data [8];
  wire host_wack_valid [8];
  wire [7:0] host_wack_tag [8];

  wire sched_req_valid;
  wire sched_req_ready;
  wire sched_req_write;
  wire [2:0] sched_req_bank;
  wire [31:0] sched_req_addr;
  wire [127:0] sched_req_data;
  wire sched_req_last;
  wire sched_rsp_valid;
  wire [2:0] sched_rsp_bank;
  wire sched_rsp_error;
  wire [127:0] sched_rsp_data;
  wire sched_rsp_last;

  wire reg_req;
  wire reg_write;
  wire [9:0] reg_addr;
  wire [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  always #(half_period) clk_dfi = ~clk_dfi;
  always #5 scan_clk = ~scan_clk;

  sorachi_ecc dut (
    .clk_dfi(clk_dfi),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .dfi_sync(dfi_sync),
    .rst_dfi_n(rst_dfi_n),
    .rst_par_n(rst_par_n),
    .rst_reg_n(rst_reg_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dfi0_wrdata(dfi_wrdata[0]),
    .dfi0_wrdata_en(dfi_wrdata_en[0]),
    .dfi0_rddata(dfi_rddata[0]),
    .dfi0_rddata_valid(dfi_rddata_valid[0]),
    .host0_req_valid(host_req_valid[0]),
    .host0_req_ready(host_req_ready[0]),
    .host0_req_kind(host_req_kind[0]),
    .host0_req_tag(host_req_tag[0]),
    .host0_req_addr(host_req_addr[0]),
    .host0_req_data(host_req_data[0]),
    .host0_rsp_valid(host_rsp_valid[0]),
    .host0_rsp_ready(host_rsp_ready[0]),
    .host0_rsp_status(host_rsp_status[0]),
    .host0_rsp_tag(host_rsp_tag[0]),
    .host0_rsp_data(host_rsp_data[0]),
    .host0_wack_valid(host_wack_valid[0]),
    .host0_wack_tag(host_wack_tag[0]),
    .dfi1_wrdata(dfi_wrdata[1]),
    .dfi1_wrdata_en(dfi_wrdata_en[1]),
    .dfi1_rddata(dfi_rddata[1]),
    .dfi1_rddata_valid(dfi_rddata_valid[1]),
    .host1_req_valid(host_req_valid[1]),
    .host1_req_ready(host_req_ready[1]),
    .host1_req_kind(host_req_kind[1]),
    .host1_req_tag(host_req_tag[1]),
    .host1_req_addr(host_req_addr[1]),
    .host1_req_data(host_req_data[1]),
    .host1_rsp_valid(host_rsp_valid[1]),
    .host1_rsp_ready(host_rsp_ready[1]),
    .host1_rsp_status(host_rsp_status[1]),
    .host1_rsp_tag(host_rsp_tag[1]),
    .host1_rsp_data(host_rsp_data[1]),
    .host1_wack_valid(host_wack_valid[1]),
    .host1_wack_tag(host_wack_tag[1]),
    .dfi2_wrdata(dfi_wrdata[2]),
    .dfi2_wrdata_en(dfi_wrdata_en[2]),
    .dfi2_rddata(dfi_rddata[2]),
    .dfi2_rddata_valid(dfi_rddata_valid[2]),
    .host2_req_valid(host_req_valid[2]),
    .host2_req_ready(host_req_ready[2]),
    .host2_req_kind(host_req_kind[2]),
    .host2_req_tag(host_req_tag[2]),
    .host2_req_addr(host_req_addr[2]),
    .host2_req_data(host_req_data[2]),
    .host2_rsp_valid(host_rsp_valid[2]),
    .host2_rsp_ready(host_rsp_ready[2]),
    .host2_rsp_status(host_rsp_status[2]),
    .host2_rsp_tag(host_rsp_tag[2]),
    .host2_rsp_data(host_rsp_data[2]),
    .host2_wack_valid(host_wack_valid[2]),
    .host2_wack_tag(host_wack_tag[2]),
    .dfi3_wrdata(dfi_wrdata[3]),
    .dfi3_wrdata_en(dfi_wrdata_en[3]),
    .dfi3_rddata(dfi_rddata[3]),
    .dfi3_rddata_valid(dfi_rddata_valid[3]),
    .host3_req_valid(host_req_valid[3]),
    .host3_req_ready(host_req_ready[3]),
    .host3_req_kind(host_req_kind[3]),
    .host3_req_tag(host_req_tag[3]),
    .host3_req_addr(host_req_addr[3]),
    .host3_req_data(host_req_data[3]),
    .host3_rsp_valid(host_rsp_valid[3]),
    .host3_rsp_ready(host_rsp_ready[3]),
    .host3_rsp_status(host_rsp_status[3]),
    .host3_rsp_tag(host_rsp_tag[3]),
    .host3_rsp_data(host_rsp_data[3]),
    .host3_wack_valid(host_wack_valid[3]),
    .host3_wack_tag(host_wack_tag[3]),
    .dfi4_wrdata(dfi_wrdata[4]),
    .dfi4_wrdata_en(dfi_wrdata_en[4]),
    .dfi4_rddata(dfi_rddata[4]),
    .dfi4_rddata_valid(dfi_rddata_valid[4]),
    .host4_req_valid(host_req_valid[4]),
    .host4_req_ready(host_req_ready[4]),
    .host4_req_kind(host_req_kind[4]),
    .host4_req_tag(host_req_tag[4]),
    .host4_req_addr(host_req_addr[4]),
    .host4_req_data(host_req_data[4]),
    .host4_rsp_valid(host_rsp_valid[4]),
    .host4_rsp_ready(host_rsp_ready[4]),
    .host4_rsp_status(host_rsp_status[4]),
    .host4_rsp_tag(host_rsp_tag[4]),
    .host4_rsp_data(host_rsp_data[4]),
    .host4_wack_valid(host_wack_valid[4]),
    .host4_wack_tag(host_wack_tag[4]),
    .dfi5_wrdata(dfi_wrdata[5]),
    .dfi5_wrdata_en(dfi_wrdata_en[5]),
    .dfi5_rddata(dfi_rddata[5]),
    .dfi5_rddata_valid(dfi_rddata_valid[5]),
    .host5_req_valid(host_req_valid[5]),
    .host5_req_ready(host_req_ready[5]),
    .host5_req_kind(host_req_kind[5]),
    .host5_req_tag(host_req_tag[5]),
    .host5_req_addr(host_req_addr[5]),
    .host5_req_data(host_req_data[5]),
    .host5_rsp_valid(host_rsp_valid[5]),
    .host5_rsp_ready(host_rsp_ready[5]),
    .host5_rsp_status(host_rsp_status[5]),
    .host5_rsp_tag(host_rsp_tag[5]),
    .host5_rsp_data(host_rsp_data[5]),
    .host5_wack_valid(host_wack_valid[5]),
    .host5_wack_tag(host_wack_tag[5]),
    .dfi6_wrdata(dfi_wrdata[6]),
    .dfi6_wrdata_en(dfi_wrdata_en[6]),
    .dfi6_rddata(dfi_rddata[6]),
    .dfi6_rddata_valid(dfi_rddata_valid[6]),
    .host6_req_valid(host_req_valid[6]),
    .host6_req_ready(host_req_ready[6]),
    .host6_req_kind(host_req_kind[6]),
    .host6_req_tag(host_req_tag[6]),
    .host6_req_addr(host_req_addr[6]),
    .host6_req_data(host_req_data[6]),
    .host6_rsp_valid(host_rsp_valid[6]),
    .host6_rsp_ready(host_rsp_ready[6]),
    .host6_rsp_status(host_rsp_status[6]),
    .host6_rsp_tag(host_rsp_tag[6]),
    .host6_rsp_data(host_rsp_data[6]),
    .host6_wack_valid(host_wack_valid[6]),
    .host6_wack_tag(host_wack_tag[6]),
    .dfi7_wrdata(dfi_wrdata[7]),
    .dfi7_wrdata_en(dfi_wrdata_en[7]),
    .dfi7_rddata(dfi_rddata[7]),
    .dfi7_rddata_valid(dfi_rddata_valid[7]),
    .host7_req_valid(host_req_valid[7]),
    .host7_req_ready(host_req_ready[7]),
    .host7_req_kind(host_req_kind[7]),
    .host7_req_tag(host_req_tag[7]),
    .host7_req_addr(host_req_addr[7]),
    .host7_req_data(host_req_data[7]),
    .host7_rsp_valid(host_rsp_valid[7]),
    .host7_rsp_ready(host_rsp_ready[7]),
    .host7_rsp_status(host_rsp_status[7]),
    .host7_rsp_tag(host_rsp_tag[7]),
    .host7_rsp_data(host_rsp_data[7]),
    .host7_wack_valid(host_wack_valid[7]),
    .host7_wack_tag(host_wack_tag[7]),
    .sched_req_valid(sched_req_valid),
    .sched_req_ready(sched_req_ready),
    .sched_req_write(sched_req_write),
    .sched_req_bank(sched_req_bank),
    .sched_req_addr(sched_req_addr),
    .sched_req_data(sched_req_data),
    .sched_req_last(sched_req_last),
    .sched_rsp_valid(sched_rsp_valid),
    .sched_rsp_bank(sched_rsp_bank),
    .sched_rsp_error(sched_rsp_error),
    .sched_rsp_data(sched_rsp_data),
    .sched_rsp_last(sched_rsp_last),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Controller and DFI model of every subchannel
  for (genvar n = 0; n < PARTS; n++) begin : g_subchannel
    tb_subchannel u_subchannel (
      .index(n),
      .clk_dfi(clk_dfi),
      .rst_dfi_n(rst_dfi_n),
      .host_req_valid(host_req_valid[n]),
      .host_req_ready(host_req_ready[n]),
      .host_req_kind(host_req_kind[n]),
      .host_req_tag(host_req_tag[n]),
      .host_req_addr(host_req_addr[n]),
      .host_req_data(host_req_data[n]),
      .host_rsp_valid(host_rsp_valid[n]),
      .host_rsp_ready(host_rsp_ready[n]),
      .host_rsp_status(host_rsp_status[n]),
      .host_rsp_tag(host_rsp_tag[n]),
      .host_rsp_data(host_rsp_data[n]),
      .host_wack_valid(host_wack_valid[n]),
      .host_wack_tag(host_wack_tag[n]),
      .dfi_wrdata(dfi_wrdata[n]),
      .dfi_wrdata_en(dfi_wrdata_en[n]),
      .dfi_rddata(dfi_rddata[n]),
      .dfi_rddata_valid(dfi_rddata_valid[n])
    );
  end

  tb_scheduler u_scheduler (
    .clk_dfi(clk_dfi),
    .rst_par_n(rst_par_n),
    .sched_req_valid(sched_req_valid),
    .sched_req_ready(sched_req_ready),
    .sched_req_write(sched_req_write),
    .sched_req_bank(sched_req_bank),
    .sched_req_addr(sched_req_addr),
    .sched_req_data(sched_req_data),
    .sched_req_last(sched_req_last),
    .sched_rsp_valid(sched_rsp_valid),
    .sched_rsp_bank(sched_rsp_bank),
    .sched_rsp_error(sched_rsp_error),
    .sched_rsp_data(sched_rsp_data),
    .sched_rsp_last(sched_rsp_last)
  );

  tb_register u_register (
    .clk_dfi(clk_dfi),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Divided clocks as the ports see them
  // dfi_sync is registered ahead of the dividers, so a pulse sampled at edge
  // E realigns them at edge E+1 from their state in cycle E.
  logic par_level;
  logic [1:0] reg_count;
  logic sync_sampled = 0;
  int reg_hold_until = -1;
  int sync_pulses;
  int last_par_rise = -100;
  int last_reg_rise = -100;

  always @(posedge clk_dfi) begin
    logic old_par;
    logic old_reg;
    cycle++;
    old_par = par_level;
    old_reg = reg_count[1];
    if (sync_sampled) begin
      par_level = 0;
      if (sync_pulses == 0) begin
        last_par_rise = -100;
        last_reg_rise = -100;
      end
      if (sync_pulses == 0 || reg_count <= 1) begin
        reg_count = 1;
        reg_hold_until = -1;
      end else begin
        reg_count = reg_count + 1;
        reg_hold_until = cycle + 4;
      end
      sync_pulses++;
    end else begin
      par_level = ~par_level;
      if (reg_hold_until >= 0 && cycle < reg_hold_until) begin
        if (reg_count != 0)
          reg_count = reg_count + 1;
      end else if (reg_hold_until >= 0) begin
        reg_count = 1;
        reg_hold_until = -1;
      end else
        reg_count = reg_count + 1;
    end
    sync_sampled = dfi_sync;
    par_edge = !old_par && par_level;
    reg_edge = !old_reg && reg_count[1];

    // Shortest divided periods
    if (par_edge) begin
      if (sync_pulses > 0 && cycle - last_par_rise < 2)
        error($sformatf("clk_par period of %0d cycles", cycle - last_par_rise));
      last_par_rise = cycle;
    end
    if (reg_edge) begin
      if (sync_pulses > 0 && cycle - last_reg_rise < 4)
        error($sformatf("clk_reg period of %0d cycles", cycle - last_reg_rise));
      last_reg_rise = cycle;
    end
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired", cycle);
      errors++;
      stop_request = 1;
    end
  end

  // End the run early after too many errors
  always @(negedge clk_dfi)
    if (stop_request) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_dfi);
  endtask

  task automatic register_read(logic [9:0] addr, output logic [31:0] data);
    u_register.access(0, addr, 32'd0, data);
  endtask

  task automatic register_write(logic [9:0] addr, logic [31:0] data);
    logic [31:0] unused;
    u_register.access(1, addr, data, unused);
  endtask

  task automatic expect_register(logic [9:0] addr, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    register_read(addr, data);
    if ((data & mask) != value)
      error($sformatf("register %0h reads %0h, expected %0h under mask %0h", addr, data, value, mask));
  endtask

  // Change the descriptor lead while no read is in flight
  task automatic set_lead(int lead);
    int applied;
    applied = (lead == 0) ? 1 : (lead > 12 ? 12 : lead);
    register_write(REG_CONTROL, 32'(lead));
    expect_register(REG_CONTROL, 32'h0000_010F, 32'(applied));
    wait_cycles(16);
    read_lead = applied;
  endtask

  task automatic set_traffic(int n, int read_pct, int page_read_pct, int page_write_pct, int idle_pct,
                             int unsigned addr_lo, int unsigned addr_hi, int rsp_stall_pct);
    traffic[n].enable = 1;
    traffic[n].read_pct = read_pct;
    traffic[n].page_read_pct = page_read_pct;
    traffic[n].page_write_pct = page_write_pct;
    traffic[n].idle_pct = idle_pct;
    traffic[n].addr_lo = addr_lo;
    traffic[n].addr_hi = addr_hi;
    traffic[n].page_lo = addr_lo >> 2;
    traffic[n].page_hi = addr_hi >> 2;
    traffic[n].rsp_stall_pct = rsp_stall_pct;
  endtask

  task automatic traffic_all(int read_pct, int page_read_pct, int page_write_pct, int idle_pct, int unsigned addr_lo,
                             int unsigned addr_hi, int rsp_stall_pct);
    for (int n = 0; n < PARTS; n++)
      set_traffic(n, read_pct, page_read_pct, page_write_pct, idle_pct, addr_lo, addr_hi, rsp_stall_pct);
  endtask

  function automatic void stop_traffic();
    for (int n = 0; n < PARTS; n++)
      traffic[n].enable = 0;
  endfunction

  function automatic op_t make_op(logic [1:0] kind, int unsigned addr, int misuse = MISUSE_NONE, bit hold = 0);
    op_t op;
    op = '{default: 0};
    op.kind = kind;
    op.addr = addr;
    op.misuse = misuse;
    op.hold = hold;
    return op;
  endfunction

  function automatic void push_op(int n, logic [1:0] kind, int unsigned addr, int misuse = MISUSE_NONE);
    directed[n].push_back(make_op(kind, addr, misuse));
  endfunction

  function automatic bit all_idle();
    for (int n = 0; n < PARTS; n++)
      if (agent_busy[n])
        return 0;
    return !sched_busy;
  endfunction

  // Stop the traffic and wait until every request has its answer
  task automatic drain(string phase);
    int waited;
    stop_traffic();
    waited = 0;
    wait_cycles(2);
    while (!all_idle() || cycle - sched_last_activity < 24) begin
      wait_cycles(1);
      waited++;
      if (waited > 3000) begin
        error($sformatf("%s: traffic did not drain", phase));
        for (int n = 0; n < PARTS; n++)
          if (agent_busy[n])
            $display("  subchannel %0d still busy", n);
        return;
      end
    end
    $display("cycle %0d: %s drained", cycle, phase);
  endtask

  task automatic wait_ready(string phase);
    int waited;
    waited = 0;
    for (int n = 0; n < PARTS; n++)
      while (agent_in_reset[n]) begin
        wait_cycles(1);
        waited++;
        if (waited > 200) begin
          error($sformatf("%s: host_req_ready never returned on subchannel %0d", phase, n));
          return;
        end
      end
  endtask

  // Compare every counter and the status register with the scoreboard
  task automatic check_counters(bit dirty_lost);
    logic [7:0] sticky;
    sticky = 0;
    for (int n = 0; n < PARTS; n++) begin
      for (int c = 0; c < 6; c++) begin
        logic [31:0] data;
        if (c == COUNT_LAST_DEVICE && !last_device_known[n])
          continue;
        register_read(REG_COUNTER + 10'(8 * n + c), data);
        if ((c == COUNT_LAST_DEVICE ? 32'(data[2:0]) : 32'(data[15:0])) != 32'(expected_count[n][c]))
          error($sformatf("subchannel %0d counter %0d reads %0d, expected %0d", n, c,
                          c == COUNT_LAST_DEVICE ? data[2:0] : data[15:0], expected_count[n][c]));
      end
      sticky[n] = expected_sticky[n];
    end
    expect_register(REG_STATUS, 32'h0000_FF01, {16'd0, sticky, 7'd0, dirty_lost});
    $display("cycle %0d: counters checked", cycle);
    for (int n = 0; n < PARTS; n++)
      $display("  subchannel %0d: corrected %0d uncorrectable %0d retry %0d protocol %0d failed device %0d", n,
               expected_count[n][0], expected_count[n][1], expected_count[n][2], expected_count[n][3],
               expected_count[n][4]);
  endtask

  task automatic clear_counters();
    register_write(REG_STAT_CLEAR, 32'd1);
    for (int n = 0; n < PARTS; n++) begin
      for (int c = 0; c < 5; c++)
        expected_count[n][c] = 0;
      expected_sticky[n] = 0;
    end
  endtask

  // Forget the pairs whose writes were all acknowledged before a flush started, since it wrote their entries back
  function automatic void forget_flushed_writes(int start);
    longint unsigned flushed [$];
    foreach (written_data[pair_key])
      if (last_ack_cycle.exists(pair_key) && last_ack_cycle[pair_key] < start
          && (!unacked_writes.exists(pair_key) || unacked_writes[pair_key] == 0))
        flushed.push_back(pair_key);
    foreach (flushed[i])
      written_data.delete(flushed[i]);
  endfunction

  // Flush every bank and wait until the scheduler port is quiet
  task automatic flush(string phase, bit quiet = 0);
    logic [31:0] data;
    int polls;
    int start;
    start = cycle;
    register_write(REG_CONTROL, 32'h100 | 32'(read_lead));
    polls = 0;
    do begin
      register_read(REG_CONTROL, data);
      polls++;
    end while (data[8] && polls < 400);
    if (data[8])
      error($sformatf("%s: flush never finished", phase));
    else
      forget_flushed_writes(start);
    if (data[3:0] != 4'(read_lead))
      error($sformatf("%s: flush write changed the lead to %0d", phase, data[3:0]));
    polls = 0;
    while (quiet && cycle - sched_last_activity < 64 && polls < 1000) begin
      wait_cycles(8);
      polls++;
    end
    if (polls >= 1000)
      error($sformatf("%s: scheduler port never went quiet after the flush", phase));
    $display("cycle %0d: %s flush done", cycle, phase);
  endtask

  // After a final flush every page must hold the newest entry of its pairs
  task automatic compare_pages(string phase);
    int compared;
    int lost;
    compared = 0;
    lost = 0;
    foreach (newest_entry[pair_key]) begin
      int n;
      int unsigned addr;
      n = int'(pair_key >> 32);
      addr = pair_key[31:0];
      if (poisoned.exists(pair_key))
        continue;
      compared++;
      if (page_entry(n, addr) != newest_entry[pair_key]) begin
        if (entry_lost_allowed.exists(pair_key)) begin
          newest_entry[pair_key] = page_entry(n, addr);
          allowed_entries[pair_key] = {newest_entry[pair_key]};
          lost++;
        end else
          error($sformatf("%s: page of subchannel %0d pair %0h does not hold the newest entry", phase, n, addr));
      end
    end
    entry_lost_allowed.delete();
    $display("cycle %0d: %s compared %0d page entries, %0d lost in the clk_par reset", cycle, phase, compared, lost);
  endtask

  // Allow the loss of dirty entries whose writes were acknowledged before a clk_par reset
  function automatic void allow_lost_entries(int limit);
    foreach (last_ack_cycle[pair_key])
      if (last_ack_cycle[pair_key] <= limit && (!unacked_writes.exists(pair_key) || unacked_writes[pair_key] == 0))
        entry_lost_allowed[pair_key] = 1;
  endfunction

  task automatic pulse_par_reset(int length);
    int fall;
    @(negedge clk_dfi);
    #(half_period / 2) rst_par_n = 0;
    fall = cycle;
    $display("cycle %0d: rst_par_n asserted", cycle);
    wait_cycles(16);
    allow_lost_entries(fall + 16);
    fetch_errors.delete();
    wait_cycles(length - 16);
    @(negedge clk_dfi);
    #(half_period / 2) rst_par_n = 1;
    $display("cycle %0d: rst_par_n released", cycle);
  endtask

  // Pulse rst_par_n and rst_reg_n for the same length, rst_reg_n falling offset cycles after rst_par_n
  task automatic pulse_par_reg_reset(int offset, int length);
    int par_fall;
    int reg_fall;
    int last;
    par_fall = offset < 0 ? -offset : 0;
    reg_fall = offset < 0 ? 0 : offset;
    last = (par_fall > reg_fall ? par_fall : reg_fall) + length;
    for (int step = 0; step <= last; step++) begin
      @(negedge clk_dfi);
      #(half_period / 2);
      if (step == par_fall + 16) begin
        allow_lost_entries(cycle);
        fetch_errors.delete();
      end
      if (step == par_fall)
        rst_par_n = 0;
      if (step == reg_fall)
        rst_reg_n = 0;
      if (step == par_fall + length)
        rst_par_n = 1;
      if (step == reg_fall + length)
        rst_reg_n = 1;
    end
    $display("cycle %0d: rst_par_n and rst_reg_n released, each low for %0d cycles", cycle, length);
  endtask

  // Start a clk_par reset in a cycle of the given clk_reg count, with dfi_sync high delay cycles later
  task automatic pulse_par_reset_sync(int count, int delay, int length);
    int fall;
    while (reg_count != 2'(count) || reg_hold_until >= 0 || sync_sampled)
      wait_cycles(1);
    fall = cycle;
    for (int step = 0; step <= length; step++) begin
      if (step > 0)
        @(negedge clk_dfi);
      dfi_sync = (step == delay);
      #(half_period / 2);
      if (step == 0)
        rst_par_n = 0;
      if (step == length) begin
        allow_lost_entries(cycle);
        fetch_errors.delete();
        rst_par_n = 1;
      end
    end
    $display("cycle %0d: rst_par_n low from cycle %0d at clk_reg count %0d, dfi_sync high in cycle %0d", cycle, fall,
             count, fall + delay);
  endtask

  // Reset all three domains at once, as at power-on
  task automatic pulse_all_resets(int length);
    @(negedge clk_dfi);
    #(half_period / 2);
    rst_dfi_n = 0;
    rst_par_n = 0;
    rst_reg_n = 0;
    $display("cycle %0d: all three resets asserted", cycle);
    wait_cycles(16);
    allow_lost_entries(cycle);
    fetch_errors.delete();
    wait_cycles(length - 16);
    @(negedge clk_dfi);
    #(half_period / 2);
    rst_dfi_n = 1;
    rst_par_n = 1;
    rst_reg_n = 1;
    $display("cycle %0d: all three resets released", cycle);
    wait_cycles(2);
    wait_ready("all three resets");
  endtask

  // Read STATUS after a clk_par reset, and where dirty_lost is set rewrite the pairs written since the last
  // completed flush, then clear the bit
  task automatic recover_lost_entries(string phase, bit expected, bit clear = 1);
    logic [31:0] data;
    int rewritten;
    register_read(REG_STATUS, data);
    $display("cycle %0d: %s: dirty_lost reads %0d", cycle, phase, data[0]);
    if (data[0] != expected)
      error($sformatf("%s: dirty_lost reads %0d, expected %0d", phase, data[0], expected));
    if (!data[0])
      return;

    // Rewrite with the data last written, as the controller keeps it
    rewritten = 0;
    foreach (written_data[pair_key]) begin
      op_t op;
      op = make_op(KIND_WRITE, pair_key[31:0]);
      op.data = written_data[pair_key];
      op.given_data = 1;
      directed[int'(pair_key >> 32)].push_back(op);
      rewritten++;
    end
    drain($sformatf("%s rewrite", phase));
    $display("cycle %0d: %s: %0d pairs rewritten", cycle, phase, rewritten);
    if (clear) begin
      register_write(REG_STATUS, 32'd1);
      expect_register(REG_STATUS, 32'h0000_0001, 32'd0);
    end
  endtask

  task automatic final_checks(bit dirty_lost, bit pages = 1);
    drain("final");
    if (ack_count > 0)
      $display("write acknowledgement after the fourth beat: %0d to %0d cycles, %.1f on average", ack_latency_min,
               ack_latency_max, real'(ack_latency_sum) / real'(ack_count));
    $display("scheduler port: %0d fetches, %0d answered with an error, %0d writebacks", sched_fetches, sched_errors,
             sched_writebacks);
    check_counters(dirty_lost);
    if (pages) begin
      flush("final", 1);
      compare_pages("final");
    end
  endtask

  task automatic power_on();
    wait_cycles(3);
    dfi_sync = 1;
    wait_cycles(1);
    dfi_sync = 0;
    wait_cycles(1);
    clocks_known = 1;
    wait_cycles(6);
    dfi_sync = 1;
    wait_cycles(1);
    dfi_sync = 0;
    wait_cycles(4);
    model_checks = 1;
    wait_cycles(8);
    rst_par_n = 1;
    rst_reg_n = 1;
    rst_dfi_n = 1;
    wait_cycles(2);
    wait_ready("power-on");
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h50EC_0001);
    expect_register(REG_CONTROL, 32'h0000_01FF, 32'd6);
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
    $display("cycle %0d: power-on done", cycle);
  endtask

  function automatic real rate_gbps(int cycles_in_dfi, int window);
    return 128.0 * (real'(cycles_in_dfi) / 4.0) / (real'(window) * period_ns);
  endfunction

  // Measure the sustained line-pair rate over a window
  task automatic measure_rate(int window, output real lowest);
    for (int n = 0; n < PARTS; n++) begin
      window_pairs[n] = 0;
      window_credit_waits[n] = 0;
    end
    window_open = 1;
    wait_cycles(window);
    window_open = 0;
    lowest = 1.0e9;
    for (int n = 0; n < PARTS; n++) begin
      real rate;
      rate = rate_gbps(window_pairs[n], window);
      $display("  subchannel %0d: %0d pairs in %0d cycles, %.2f GB/s, %0d cycles waiting for a write credit", n,
               window_pairs[n] / 4, window, rate, window_credit_waits[n]);
      if (rate < lowest)
        lowest = rate;
    end
  endtask

  // Measure the interval between corrected pairs over a window
  task automatic measure_corrections(int window, bit required, output real longest);
    for (int n = 0; n < PARTS; n++)
      corrected_count[n] = 0;
    slot_cycles_sum = 0;
    slot_cycles_count = 0;
    slot_cycles_max = 0;
    window_open = 1;
    wait_cycles(window);
    window_open = 0;
    if (slot_cycles_count > 0)
      $display("  correction slot held from the deferred beat to the last beat: %.1f cycles on average, %0d at most",
               real'(slot_cycles_sum) / real'(slot_cycles_count), slot_cycles_max);
    longest = 0.0;
    for (int n = 0; n < PARTS; n++) begin
      real interval;
      if (corrected_count[n] < 2) begin
        if (required)
          error($sformatf("subchannel %0d corrected only %0d pairs in the window", n, corrected_count[n]));
        else
          $display("note: subchannel %0d corrected only %0d pairs in the window", n, corrected_count[n]);
        longest = real'(window);
        continue;
      end
      interval = real'(corrected_last[n] - corrected_first[n]) / real'(corrected_count[n] - 1);
      $display("  subchannel %0d: %0d corrected pairs, one per %.2f cycles", n, corrected_count[n], interval);
      if (interval > longest)
        longest = interval;
    end
  endtask

  function automatic void clear_failures();
    for (int n = 0; n < PARTS; n++)
      failures[n].delete();
    fetch_faults.delete();
  endfunction

  // Corrupt ECC-page position 10 or 11 of codewords 8 to 15 in the entry that a fetch returns
  // The bank keeps the faulty entry cached as clean, so read such a pair only once in a run.
  function automatic void add_fetch_fault(int n, int unsigned addr, int position);
    entry_t fault;
    fault = '0;
    for (int j = 8; j < 16; j++)
      fault[16 * j + 8 * (position - 10) +: 8] = 8'($urandom_range(255, 1));
    fetch_faults[key(n, addr)] = fault;
  endfunction

  // Read all eight counter words of a subchannel whose five counts differ from each other
  task automatic check_counter_map();
    int chosen;
    chosen = -1;
    for (int n = 0; n < PARTS && chosen < 0; n++) begin
      bit distinct;
      distinct = last_device_known[n];
      for (int c = 0; c < 5; c++)
        for (int other = c + 1; other < 5; other++)
          if (expected_count[n][c] == expected_count[n][other])
            distinct = 0;
      if (distinct)
        chosen = n;
    end
    if (chosen < 0) begin
      error("no subchannel has five different counts for the counter map check");
      return;
    end
    for (int c = 0; c < 8; c++) begin
      logic [31:0] data;
      logic [31:0] mask;
      int expected;
      expected = (c < 6) ? expected_count[chosen][c] : 0;
      mask = (c < 5) ? 32'h0000_FFFF : (c == COUNT_LAST_DEVICE ? 32'h0000_0007 : 32'hFFFF_FFFF);
      register_read(REG_COUNTER + 10'(8 * chosen + c), data);
      if ((data & mask) != 32'(expected))
        error($sformatf("subchannel %0d counter word %0d reads %0d, expected %0d", chosen, c, data & mask, expected));
    end
    $display("cycle %0d: counter words of subchannel %0d checked (%0d %0d %0d %0d %0d, last device %0d)", cycle,
             chosen, expected_count[chosen][0], expected_count[chosen][1], expected_count[chosen][2],
             expected_count[chosen][3], expected_count[chosen][4], expected_count[chosen][5]);
  endtask

  // Leads at the ends of the allowed range
  int review_leads [2] = '{1, 12};

  // Pair whose entry a clk_par reset loses, and the clk_reg reset's starts against that reset
  localparam int LOST_BANK = 3;
  localparam int unsigned LOST_PAIR = 32'h0010_C851;
  int reg_reset_offsets [11] = '{0, -8, -4, 4, 8, 12, 16, 20, 24, -28, 40};

  // Reads streamed across a clk_reg reset
  localparam int STREAM_PART = 5;
  localparam int STREAM_READS = 60;
  int stream_leads [3] = '{10, 11, 12};

  // Pair written before each clk_par reset of the dfi_sync run, outside its traffic
  localparam int unsigned SYNC_PAIR = 300;

  // Register traffic in the background
  bit polling;
  logic [31:0] held_id;
  bit held_id_done;
  logic [31:0] held_control;
  bit held_read_done;
  bit held_write_done;
  int held_reset_end;

  // Sustained traffic, corrections and the miss cases, with the figures
  task automatic test_workload();
    real gbps;
    real corrected_cycles;
    real miss_gbps;
    real miss_corrected_cycles;

    set_lead(5);
    $display("cycle %0d: mixed traffic on a cached working set, data writes alone on subchannels 0 and %0d", cycle,
             PARTS - 1);
    traffic_all(45, 5, 5, 0, 0, 63, 0);

    // Give one partition of each half nothing but data writes, which the write credits alone pace
    set_traffic(0, 0, 0, 0, 0, 0, 63, 0);
    set_traffic(PARTS - 1, 0, 0, 0, 0, 0, 63, 0);
    wait_cycles(150);
    measure_rate(800, gbps);
    drain("mixed traffic");

    $display("cycle %0d: every pair of a cached working set has a failed device", cycle);
    for (int n = 0; n < PARTS; n++) begin
      add_failure(n, 0, 63, n % 5, n % 2 == 1, 8'h00);
      for (int unsigned addr = 0; addr < 32; addr++)
        push_op(n, KIND_WRITE, addr);
    end
    wait_cycles(150);
    traffic_all(100, 0, 0, 0, 0, 31, 0);
    wait_cycles(150);
    measure_corrections(500, 1, corrected_cycles);
    drain("cached corrections");
    clear_failures();

    $display("cycle %0d: write stream larger than the cache", cycle);
    traffic_all(0, 0, 0, 0, 64, 511, 0);
    wait_cycles(150);
    measure_rate(500, miss_gbps);
    drain("miss writes");

    $display("cycle %0d: corrections on a working set larger than the cache", cycle);
    sched_latency_lo = 10;
    sched_latency_hi = 10;
    for (int n = 0; n < PARTS; n++)
      add_failure(n, 64, 511, (n + 2) % 5, 0, 8'hFF);
    traffic_all(100, 0, 0, 0, 64, 511, 0);
    wait_cycles(200);
    measure_corrections(500, 0, miss_corrected_cycles);
    drain("miss corrections");
    clear_failures();

    // The miss phases leave hundreds of dirty entries, so the page comparison is left to the other runs
    final_checks(0, 0);
    for (int n = 0; n < PARTS; n++)
      $display("subchannel %0d: largest correction queue occupancy seen %0d", n, max_deferred_outstanding[n]);
    $display("decoders from the plusarg: %0d, measured interval ratio 16 / %.2f = %.2f", decoders, corrected_cycles,
             16.0 / corrected_cycles);
    $display("FIGURE subchannel_gbps %.2f", gbps);
    $display("FIGURE read_latency_cycles %0d", max_clean_latency);
    $display("FIGURE corrected_pair_cycles %.2f", corrected_cycles);
    $display("FIGURE decoders %0d", decoders);
    $display("FIGURE miss_subchannel_gbps %.2f", miss_gbps);
    $display("FIGURE miss_corrected_pair_cycles %.2f", miss_corrected_cycles);
  endtask

  // A failed device on every pair at the full read rate
  task automatic test_storm();
    sched_latency_lo = 6;
    sched_latency_hi = 14;
    for (int n = 0; n < PARTS; n++)
      add_failure(n, 0, 127, (n + 1) % 5, n % 2 == 0, 8'h00);
    traffic_all(85, 5, 0, 0, 0, 95, 25);
    wait_cycles(1400);
    drain("storm");
    clear_failures();
    for (int n = 0; n < PARTS; n++)
      if (expected_count[n][COUNT_RETRY] == 0)
        $display("note: subchannel %0d saw no retry", n);
    final_checks(0, 0);
  endtask

  // Corrections whose ECC-page pair is flagged or whose fetch fails
  task automatic test_page_flag();
    sched_latency_lo = 4;
    sched_latency_hi = 8;
    for (int n = 0; n < PARTS; n++) begin
      add_failure(n, 0, 63, n % 4, 1, 8'h00);
      add_failure(n, PAGE_BASE, PAGE_BASE + 3, (n + 2) % 5, n % 2 == 1, 8'h5A);
      sched_error_once[key(n, 40)] = 1;
      sched_error_once[key(n, 41)] = 1;
      push_op(n, KIND_READ, 40);
      push_op(n, KIND_READ, 41);
      push_op(n, KIND_PAGE_READ, PAGE_BASE + 1);
    end
    traffic_all(80, 20, 0, 0, 0, 63, 0);
    for (int n = 0; n < PARTS; n++) begin
      traffic[n].page_lo = 0;
      traffic[n].page_hi = 7;
    end
    wait_cycles(1000);
    drain("flagged pages");
    $display("scheduler: %0d fetches, %0d answered with an error", sched_fetches, sched_errors);
    if (sched_errors == 0)
      error("no fetch was answered with an error");
    clear_failures();
    final_checks(0);
  endtask

  // Fetches held back by sched_req_ready under a failed device
  task automatic test_fetch_stall();
    sched_latency_lo = 4;
    sched_latency_hi = 12;
    for (int n = 0; n < PARTS; n++)
      add_failure(n, 0, 127, (n + 3) % 5, 1, 8'h00);
    traffic_all(75, 5, 0, 0, 0, 127, 10);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(100);
      sched_hold_fetch = 1;
      $display("cycle %0d: fetches held", cycle);
      wait_cycles(200);
      sched_hold_fetch = 0;
      $display("cycle %0d: fetches released", cycle);
    end
    sched_stall_pct = 50;
    wait_cycles(200);
    drain("fetch stall");
    sched_stall_pct = 0;
    clear_failures();
    final_checks(0, 0);
  endtask

  // Flushes started while writes keep coming
  task automatic test_flush();
    sched_latency_lo = 4;
    sched_latency_hi = 10;
    for (int n = 0; n < PARTS; n++)
      add_failure(n, 48, 79, n % 5, 0, 8'h00);
    traffic_all(40, 5, 5, 0, 0, 79, 0);
    for (int round = 0; round < 2; round++) begin
      wait_cycles(100);
      flush($sformatf("flush %0d", round));
    end
    wait_cycles(100);
    drain("flush traffic");
    clear_failures();
    final_checks(0);
  endtask

  // Controller misuse: missing descriptor, DFI data off the lead, broken and cut writes, held answers, over credit
  task automatic test_misuse();
    int turns;

    push_op(0, KIND_READ, 1);
    push_op(0, KIND_READ, 2, MISUSE_NO_DESCRIPTOR);
    push_op(0, KIND_READ, 3);
    push_op(0, KIND_READ, 4);
    push_op(1, KIND_READ, 1);
    push_op(1, KIND_READ, 2, MISUSE_LATE_DATA);
    push_op(1, KIND_READ, 3);
    push_op(1, KIND_READ, 4);
    push_op(2, KIND_WRITE, 5);
    push_op(2, KIND_WRITE, 6, MISUSE_BROKEN_WRITE);
    push_op(2, KIND_WRITE, 7);
    push_op(2, KIND_READ, 6);
    push_op(2, KIND_READ, 7);
    push_op(4, KIND_READ, 8, MISUSE_SHORT_RUN);
    push_op(4, KIND_READ, 9);
    push_op(5, KIND_READ, 10, MISUSE_EARLY_DATA);
    push_op(5, KIND_READ, 11);
    push_op(6, KIND_PAGE_READ, SPARE_BASE + 1, MISUSE_LATE_DATA);
    push_op(6, KIND_PAGE_READ, SPARE_BASE + 2);

    // Cut writes after two beats by a write to the same pair and by an ECC-page write
    push_op(7, KIND_WRITE, 12, MISUSE_CUT_WRITE);
    push_op(7, KIND_WRITE, 12);
    push_op(7, KIND_WRITE, 13, MISUSE_CUT_WRITE);
    push_op(7, KIND_PAGE_WRITE, SPARE_BASE + 3);
    push_op(7, KIND_READ, 12);
    push_op(7, KIND_READ, 13);
    traffic_all(50, 10, 0, 30, 32, 63, 0);
    wait_cycles(250);
    drain("misuse");

    // Hold out-of-slot beats until two queued pairs and two expired answers wait together
    $display("cycle %0d: queued pairs and expired answers held together", cycle);
    for (int n = 0; n < PARTS; n++) begin
      add_failure(n, 14, 15, n % 5, 1, 8'h00);
      traffic[n].rsp_stall_pct = 100;
      push_op(n, KIND_READ, 14);
      push_op(n, KIND_READ, 15);
      push_op(n, KIND_READ, 16, MISUSE_LATE_DATA);
      push_op(n, KIND_READ, 17, MISUSE_LATE_DATA);
    end
    wait_cycles(200);
    for (int n = 0; n < PARTS; n++)
      traffic[n].rsp_stall_pct = 0;
    drain("held answers");
    clear_failures();

    // Require an expired answer due right after a queued pair's response on every subchannel
    turns = 0;
    for (int n = 0; n < PARTS; n++) begin
      if (expired_turns[n] == 0)
        error($sformatf("subchannel %0d: no expired answer waited at the end of a queued pair's response", n));
      turns += expired_turns[n];
    end
    $display("cycle %0d: %0d expired answers due right after a queued pair's response", cycle, turns);

    // Block bank 3 behind a held fetch, spend the credits, then write once more
    $display("cycle %0d: write over credit", cycle);
    add_failure(3, 12, 12, 1, 0, 8'h00);
    sched_hold_fetch = 1;
    push_op(3, KIND_READ, 12);
    wait_cycles(80);
    for (int unsigned addr = 20; addr < 24; addr++)
      push_op(3, KIND_WRITE, addr);
    wait_cycles(80);
    push_op(3, KIND_WRITE, 24, MISUSE_OVER_CREDIT);
    wait_cycles(60);
    sched_hold_fetch = 0;
    drain("write over credit");
    clear_failures();
    check_counters(0);
    clear_counters();
    wait_cycles(16);
    final_checks(0);
  endtask

  // Reset of clk_dfi alone in mid-traffic
  task automatic test_rst_dfi();
    for (int n = 0; n < PARTS; n++)
      add_failure(n, 96, 127, n % 5, n % 2 == 1, 8'h00);
    traffic_all(50, 5, 5, 0, 0, 127, 10);
    wait_cycles(400);
    @(negedge clk_dfi);
    #(half_period / 2) rst_dfi_n = 0;
    $display("cycle %0d: rst_dfi_n asserted", cycle);
    wait_cycles(8);
    for (int n = 0; n < PARTS; n++) begin
      int unsigned addr;
      addr = n % 2 == 1 ? 50 : 100;
      // Skip pairs whose unacknowledged write the reset lost, which are read only after their rewrite
      while (n % 2 == 0 && poisoned.exists(key(n, addr)))
        addr++;
      directed[n].push_front(make_op(n % 2 == 1 ? KIND_WRITE : KIND_READ, addr, MISUSE_NONE, 1));
    end
    wait_cycles(20);
    @(negedge clk_dfi);
    #(half_period / 2) rst_dfi_n = 1;
    $display("cycle %0d: rst_dfi_n released", cycle);
    wait_cycles(2);
    wait_ready("rst_dfi_n");
    wait_cycles(500);
    drain("after rst_dfi_n");
    clear_failures();
    final_checks(0);
  endtask

  // Reset of clk_par alone in mid-traffic
  task automatic test_rst_par();
    for (int n = 0; n < PARTS; n++)
      add_failure(n, 200, 207, n % 5, 0, 8'h00);
    traffic_all(45, 5, 5, 0, 0, 127, 0);
    wait_cycles(400);
    pulse_par_reset(24);
    for (int n = 0; n < PARTS; n++) begin
      push_op(n, KIND_READ, 200 + n % 8);
      push_op(n, KIND_WRITE, 210);
    end
    wait_cycles(400);
    drain("after rst_par_n");
    check_counters(1);
    register_write(REG_STATUS, 32'd1);
    expect_register(REG_STATUS, 32'h1, 32'd0);
    flush("after rst_par_n", 1);
    compare_pages("after rst_par_n");

    // Reset clk_par again with every bank clean, which must not set dirty_lost
    $display("cycle %0d: clk_par reset after a complete flush", cycle);
    pulse_par_reset(24);
    wait_cycles(40);
    expect_register(REG_STATUS, 32'h1, 32'd0);

    // Correct with the entries that survived or were written again
    $display("cycle %0d: corrections after the clk_par reset", cycle);
    for (int n = 0; n < PARTS; n++)
      add_failure(n, 0, 127, (n + 1) % 5, 1, 8'h00);
    traffic_all(100, 0, 0, 0, 0, 127, 0);
    wait_cycles(300);
    drain("corrections after rst_par_n");
    clear_failures();

    // Lose a dirty entry with rst_reg_n before, with or after rst_par_n, then rewrite it and correct its pair
    foreach (reg_reset_offsets[i]) begin
      string phase;
      op_t write;
      int corrected;
      if (reg_reset_offsets[i] < 0)
        phase = $sformatf("rst_reg_n %0d cycles before rst_par_n", -reg_reset_offsets[i]);
      else if (reg_reset_offsets[i] == 0)
        phase = "rst_reg_n with rst_par_n";
      else
        phase = $sformatf("rst_reg_n %0d cycles after rst_par_n", reg_reset_offsets[i]);
      $display("cycle %0d: dirty entry of pair %0h in bank %0d, %s", cycle, LOST_PAIR, LOST_BANK, phase);
      write = make_op(KIND_WRITE, LOST_PAIR);
      write.given_tag = 1;
      write.tag = 8'h11;
      directed[LOST_BANK].push_back(write);
      drain($sformatf("write before %s", phase));
      pulse_par_reg_reset(reg_reset_offsets[i], 20);
      wait_cycles(200);
      recover_lost_entries(phase, 1);

      // Read the pair through a failed device, which needs its entry
      corrected = expected_count[LOST_BANK][COUNT_CORRECTED];
      add_failure(LOST_BANK, LOST_PAIR, LOST_PAIR, 1, 1, 8'h00);
      push_op(LOST_BANK, KIND_READ, LOST_PAIR);
      drain($sformatf("read after %s", phase));
      clear_failures();
      if (expected_count[LOST_BANK][COUNT_CORRECTED] != corrected + 1)
        error($sformatf("%s: pair %0h with a failed device not answered corrected", phase, LOST_PAIR));
    end
    final_checks(0);
  endtask

  // Reset of clk_reg alone with a register request held across it and reads going on
  task automatic test_rst_reg();
    set_lead(9);
    for (int n = 0; n < PARTS; n++)
      add_failure(n, 100, 127, n % 5, 0, 8'h00);
    traffic_all(45, 5, 5, 0, 0, 127, 0);
    polling = 1;
    fork
      while (polling) begin
        logic [31:0] data;
        register_read(REG_COUNTER + 10'($urandom_range(63)), data);
      end
    join_none
    wait_cycles(300);
    polling = 0;
    wait_cycles(40);
    held_id_done = 0;
    fork
      begin
        register_read(REG_ID, held_id);
        held_id_done = 1;
      end
    join_none
    wait_cycles(6);
    @(negedge clk_dfi);
    #(half_period / 2) rst_reg_n = 0;
    $display("cycle %0d: rst_reg_n asserted", cycle);
    wait_cycles(16);
    @(negedge clk_dfi);
    #(half_period / 2) rst_reg_n = 1;
    $display("cycle %0d: rst_reg_n released", cycle);
    while (!held_id_done)
      wait_cycles(1);
    if (held_id != 32'h50EC_0001)
      error($sformatf("ID read across the clk_reg reset returned %0h", held_id));
    expect_register(REG_CONTROL, 32'h0000_01FF, 32'(read_lead));
    expect_register(REG_STATUS, 32'h0000_0001, 32'd0);
    wait_cycles(300);
    drain("after rst_reg_n");
    clear_failures();

    // Stream reads across clk_reg resets at the longest leads
    foreach (stream_leads[i])
      read_stream_across_reset(stream_leads[i]);

    // Hold a lead change across a clk_reg reset, which applies it once the reset ends
    $display("cycle %0d: CONTROL write held across rst_reg_n", cycle);
    held_write_done = 0;
    held_reset_end = -1;
    fork
      begin
        wait_cycles(12);
        register_write(REG_CONTROL, 32'd7);
        held_write_done = 1;
        if (held_reset_end < 0)
          error("CONTROL write raised in the clk_reg reset answered before the reset ended");
      end
    join_none
    pulse_reg_reset(20);
    while (!held_write_done)
      wait_cycles(1);
    expect_register(REG_CONTROL, 32'h0000_01FF, 32'd7);
    wait_cycles(16);
    read_lead = 7;
    traffic_all(45, 5, 5, 0, 0, 127, 0);
    wait_cycles(200);
    drain("lead 7");

    // Lose entries with dirty_lost left set, flush, then reset all three domains
    $display("cycle %0d: dirty_lost and lead 7 into a reset of all three domains", cycle);
    flush("before the writes lost in rst_par_n", 1);
    for (int n = 0; n < PARTS; n++)
      push_op(n, KIND_WRITE, 200 + n);
    drain("writes before rst_par_n");
    pulse_par_reset(24);
    wait_cycles(200);
    recover_lost_entries("rst_par_n before the reset of all three domains", 1, 0);
    flush("before the reset of all three domains", 1);
    compare_pages("before the reset of all three domains");
    pulse_all_resets(24);
    expect_register(REG_CONTROL, 32'h0000_01FF, 32'd6);
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
    read_lead = 6;
    traffic_all(45, 5, 5, 0, 0, 127, 0);
    wait_cycles(200);
    drain("after the reset of all three domains");
    final_checks(0, 0);
  endtask

  // Pulse rst_reg_n alone
  task automatic pulse_reg_reset(int length);
    @(negedge clk_dfi);
    #(half_period / 2) rst_reg_n = 0;
    $display("cycle %0d: rst_reg_n asserted", cycle);
    wait_cycles(length);
    @(negedge clk_dfi);
    #(half_period / 2) rst_reg_n = 1;
    held_reset_end = cycle;
    $display("cycle %0d: rst_reg_n released", cycle);
  endtask

  // Read on one partition every four cycles across a clk_reg reset, with traffic on the others
  task automatic read_stream_across_reset(int lead);
    set_lead(lead);
    $display("cycle %0d: reads every 4 cycles on subchannel %0d across rst_reg_n at lead %0d", cycle, STREAM_PART,
             lead);
    traffic_all(45, 5, 5, 0, 0, 127, 0);
    traffic[STREAM_PART].enable = 0;
    for (int tag = 0; tag < STREAM_READS; tag++) begin
      op_t read;
      read = make_op(KIND_READ, tag);
      read.given_tag = 1;
      read.tag = tag;
      directed[STREAM_PART].push_back(read);
    end
    stream_reads = 0;
    stream_watch = 1;
    wait_cycles(100);

    // Read CONTROL with a request raised inside the reset
    held_read_done = 0;
    held_reset_end = -1;
    fork
      begin
        wait_cycles(12);
        register_read(REG_CONTROL, held_control);
        held_read_done = 1;
        if (held_reset_end < 0)
          error("CONTROL read raised in the clk_reg reset answered before the reset ended");
      end
    join_none
    pulse_reg_reset(20);
    while (!held_read_done)
      wait_cycles(1);
    if ((held_control & 32'h0000_01FF) != 32'(lead))
      error($sformatf("CONTROL read across the clk_reg reset returned %0h at lead %0d", held_control, lead));
    wait_cycles(120);
    drain($sformatf("reads across rst_reg_n at lead %0d", lead));
    stream_watch = 0;
    if (stream_reads != STREAM_READS)
      error($sformatf("subchannel %0d transferred %0d of %0d streamed reads", STREAM_PART, stream_reads,
                      STREAM_READS));
    expect_register(REG_CONTROL, 32'h0000_01FF, 32'(lead));
  endtask

  // Follow the streamed reads: tags in order, one every four cycles
  bit stream_watch;
  int stream_reads;
  realtime stream_last;

  always @(posedge clk_dfi)
    if (stream_watch && host_req_valid[STREAM_PART] && host_req_ready[STREAM_PART]) begin
      if (host_req_kind[STREAM_PART] != KIND_READ || int'(host_req_tag[STREAM_PART]) != stream_reads)
        error($sformatf("streamed read %0d transferred as kind %0d tag %0d", stream_reads, host_req_kind[STREAM_PART],
                        host_req_tag[STREAM_PART]));
      else if (stream_reads > 0 && int'(($realtime - stream_last) / period_ns) != 4)
        error($sformatf("streamed read %0d came %.1f cycles after the one before", stream_reads,
                        ($realtime - stream_last) / period_ns));
      stream_last = $realtime;
      stream_reads++;
    end

  // Pulses of dfi_sync at every clk_reg phase in mid-traffic
  task automatic test_sync();
    int phases [5] = '{1, 3, 2, 0, 1};
    int losses;
    sched_latency_lo = 4;
    sched_latency_hi = 10;
    for (int n = 0; n < PARTS; n++)
      add_failure(n, 128, 255, n % 5, 1, 8'h00);
    traffic_all(60, 5, 5, 0, 0, 255, 10);
    polling = 1;
    fork
      while (polling) begin
        logic [31:0] data;
        register_read(REG_COUNTER + 10'($urandom_range(63)), data);
      end
    join_none
    foreach (phases[i]) begin
      wait_cycles(150);
      while (reg_count != 2'(phases[i] - 1))
        wait_cycles(1);
      dfi_sync = 1;
      wait_cycles(1);
      dfi_sync = 0;
      $display("cycle %0d: dfi_sync sampled with clk_reg count %0d and clk_par %0s", cycle, reg_count,
               par_level ? "high" : "low (out of phase)");
    end
    wait_cycles(200);
    polling = 0;
    wait_cycles(40);
    drain("dfi_sync");
    clear_failures();

    // Lose a dirty entry in a clk_par reset at each clk_reg phase, realigning the dividers 1 to 6 cycles later
    flush("before the clk_par resets", 1);
    losses = 0;
    for (int count = 0; count < 4; count++)
      for (int delay = 1; delay <= 6; delay++) begin
        string phase;
        if ((count + delay + 1) % 4 == 0)
          continue;
        phase = $sformatf("rst_par_n at clk_reg count %0d, dfi_sync %0d cycles later", count, delay);
        push_op(losses % PARTS, KIND_WRITE, SYNC_PAIR);
        drain($sformatf("write before %s", phase));
        pulse_par_reset_sync(count, delay, 16);
        wait_cycles(200);
        recover_lost_entries(phase, 1);
        losses++;
      end

    // Repeat a realignment of each phase with every bank clean
    flush("before the clean clk_par resets", 1);
    for (int count = 0; count < 4; count++) begin
      int delay;
      delay = 1;
      while ((count + delay + 1) % 4 != 2)
        delay++;
      pulse_par_reset_sync(count, delay, 16);
      wait_cycles(200);
      recover_lost_entries($sformatf("clean banks, rst_par_n at clk_reg count %0d", count), 0);
    end
    final_checks(0, 0);
  endtask

  // Cases of the second review and the read-before-write rule
  task automatic test_review();
    $display("cycle %0d: lead clamping", cycle);
    set_lead(0);
    set_lead(15);

    // Descriptors bind only at exactly the lead
    foreach (review_leads[i]) begin
      set_lead(review_leads[i]);
      $display("cycle %0d: descriptors at lead %0d", cycle, read_lead);
      for (int n = 0; n < PARTS; n++) begin
        push_op(n, KIND_READ, 1);
        push_op(n, KIND_READ, 2, MISUSE_LATE_DATA);
        push_op(n, KIND_READ, 3);
        if (read_lead > 1)
          push_op(n, KIND_READ, 4, MISUSE_EARLY_DATA);
        push_op(n, KIND_READ, 5);
        push_op(n, KIND_PAGE_READ, PAGE_BASE + 2);
      end
      wait_cycles(100);
      drain($sformatf("lead %0d", read_lead));
    end
    set_lead(6);
    check_counters(0);
    clear_counters();

    // A write entry and the entry read after it stay in order
    $display("cycle %0d: write then flagged read of the same pair", cycle);
    for (int n = 0; n < PARTS; n++) begin
      add_failure(n, 30, 35, n % 5, 0, 8'h00);
      for (int unsigned addr = 30; addr < 34; addr++) begin
        push_op(n, KIND_WRITE, addr);
        push_op(n, KIND_READ, addr);
      end
    end
    wait_cycles(100);
    drain("write then read");

    // ECC-page writes need no credit and are acknowledged in their last DFI cycle
    $display("cycle %0d: ECC-page writes with every credit spent", cycle);
    sched_hold_fetch = 1;
    for (int n = 0; n < PARTS; n++) begin
      push_op(n, KIND_READ, 35);
      for (int unsigned addr = 40; addr < 44; addr++)
        push_op(n, KIND_WRITE, addr);
      for (int unsigned addr = 0; addr < 3; addr++)
        push_op(n, KIND_PAGE_WRITE, SPARE_BASE + addr);
    end
    wait_cycles(150);
    sched_hold_fetch = 0;
    drain("page writes");

    // Entry reads are sent again after a clk_par reset
    $display("cycle %0d: clk_par reset with entry reads outstanding", cycle);
    sched_hold_fetch = 1;
    for (int n = 0; n < PARTS; n++) begin
      add_failure(n, 50, 50, (n + 1) % 5, 1, 8'h00);
      push_op(n, KIND_READ, 50);
      push_op(n, KIND_WRITE, 51);
    end
    wait_cycles(80);
    pulse_par_reset(24);
    sched_hold_fetch = 0;
    wait_cycles(100);
    drain("rst_par_n with entry reads");
    check_counters(1);
    register_write(REG_STATUS, 32'd1);
    flush("rst_par_n with entry reads", 1);
    compare_pages("rst_par_n with entry reads");

    // An uncorrectable pair returns the data as read, even where single codewords could be corrected
    $display("cycle %0d: pairs with correctable and uncorrectable codewords", cycle);
    for (int n = 0; n < PARTS; n++) begin
      add_failure(n, 60, 61, n % 4, 0, 8'h00);
      add_failure(n, 60, 61, (n + 1) % 4, 1, 8'h00, 4'b0001);
      push_op(n, KIND_READ, 60);
      push_op(n, KIND_READ, 61);
    end
    wait_cycles(100);
    drain("mixed codewords");

    // No write before the earlier read of its pair has ended
    $display("cycle %0d: read, write and read again of one pair", cycle);
    for (int n = 0; n < PARTS; n++) begin
      add_failure(n, 55, 55, n % 5, 1, 8'h00);
      push_op(n, KIND_READ, 55);
      push_op(n, KIND_WRITE, 55);
      push_op(n, KIND_READ, 55);
    end
    wait_cycles(100);
    drain("read then write");
    clear_failures();

    // Single symbol errors at each codeword position, positions 10 and 11 in the fetched entry
    $display("cycle %0d: single symbol errors at every codeword position", cycle);
    push_op(0, KIND_WRITE, 79, MISUSE_BROKEN_WRITE);
    for (int n = 0; n < PARTS; n++) begin
      for (int position = 0; position < 12; position++) begin
        int unsigned addr;
        addr = 64 + position;
        if (position < 10)
          add_failure(n, addr, addr, position < 8 ? position % 4 : 4, 1, 8'h00,
                      (position < 4 || position == 8) ? 4'b0011 : 4'b1100);
        else begin
          add_failure(n, addr, addr, n % 4, 1, 8'h00, 4'b0001);
          add_fetch_fault(n, addr, position);
        end
        push_op(n, KIND_READ, addr);
      end

      // Corrected symbols of two devices in different codewords, in either order, then one device in both
      add_failure(n, 76, 76, n % 4, 1, 8'h00, 4'b0001);
      add_failure(n, 76, 76, n % 4 + 1, 1, 8'h00, 4'b0010);
      add_failure(n, 77, 77, n % 4 + 1, 1, 8'h00, 4'b0100);
      add_failure(n, 77, 77, n % 4, 1, 8'h00, 4'b1000);
      add_failure(n, 78, 78, n % 4, 1, 8'h00, 4'b0001);
      add_failure(n, 78, 78, n % 4, 1, 8'h00, 4'b1000);
      for (int unsigned addr = 76; addr < 79; addr++)
        push_op(n, KIND_READ, addr);
    end
    wait_cycles(200);
    drain("codeword positions");
    clear_failures();
    check_counter_map();
    final_checks(0);
  endtask

  // Everything at once with random settings
  task automatic test_random();
    int lead;
    lead = 3 + $urandom_range(7);
    set_lead(lead);
    sched_latency_lo = 2;
    sched_latency_hi = 24;
    sched_stall_pct = 20;
    for (int n = 0; n < PARTS; n++) begin
      int unsigned lo;
      lo = $urandom_range(128);
      add_failure(n, lo, lo + 63, $urandom_range(4), $urandom_range(1) == 1, 8'($urandom));
    end
    add_failure(1, PAGE_BASE + 2, PAGE_BASE + 5, 2, 1, 8'h00);
    traffic_all(50, 10, 5, 10, 0, 191, 20);
    wait_cycles(500);
    flush("random");
    wait_cycles(300);
    drain("random");
    sched_stall_pct = 0;
    clear_failures();
    final_checks(0);
  endtask

  initial begin
    string test;
    int seed;
    int unsigned preload_hi;
    if ($value$plusargs("period_ns=%f", period_ns))
      half_period = period_ns / 2.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("decoders=%d", decoders))
      decoders = 1;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    begin
      int traced_subchannel;
      int unsigned traced_addr;
      if ($value$plusargs("trace_subchannel=%d", traced_subchannel) && $value$plusargs("trace_pair=%h", traced_addr))
        traced_key = key(traced_subchannel, traced_addr);
    end
    preload_hi = (test == "workload") ? 511 : 255;
    for (int n = 0; n < PARTS; n++)
      preload(n, 0, preload_hi);
    $display("cycle %0d: test %s, clk_dfi period %.3f ns, %0d decoders assumed", cycle, test, period_ns, decoders);

    power_on();
    case (test)
      "workload": test_workload();
      "storm": test_storm();
      "page_flag": test_page_flag();
      "fetch_stall": test_fetch_stall();
      "flush": test_flush();
      "misuse": test_misuse();
      "rst_dfi": test_rst_dfi();
      "rst_par": test_rst_par();
      "rst_reg": test_rst_reg();
      "sync": test_sync();
      "review": test_review();
      "random": test_random();
      default: error($sformatf("unknown test %s", test));
    endcase

    $display("cycle %0d: test %s finished, %0d errors", cycle, test, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

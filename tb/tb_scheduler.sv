// Scheduler model of the ECC-page port

`timescale 1ns / 1ps

module tb_scheduler
  import tb_pkg::*;
(
  input  logic         clk_dfi,
  input  logic         rst_par_n,
  input  logic         sched_req_valid,
  output logic         sched_req_ready,
  input  logic         sched_req_write,
  input  logic [2:0]   sched_req_bank,
  input  logic [31:0]  sched_req_addr,
  input  logic [127:0] sched_req_data,
  input  logic         sched_req_last,
  output logic         sched_rsp_valid,
  output logic [2:0]   sched_rsp_bank,
  output logic         sched_rsp_error,
  output logic [127:0] sched_rsp_data,
  output logic         sched_rsp_last
);

  typedef struct {
    int bank;
    int unsigned addr;
    int due;
    bit error;
    entry_t entry;
  } fetch_t;

  typedef struct packed {
    logic valid;
    logic write;
    logic [2:0] bank;
    logic [31:0] addr;
    logic [127:0] data;
    logic last;
  } request_t;

  fetch_t answers [$];
  bit answer_active;
  bit fetch_open [8];
  bit writeback_open;
  int writeback_bank;
  int unsigned writeback_addr;
  logic [127:0] writeback_low;
  int par_cycles;
  int reset_edges;
  request_t previous;
  request_t stalled;
  bit stalled_valid;

  function automatic request_t sample();
    request_t now;
    now.valid = sched_req_valid;
    now.write = sched_req_write;
    now.bank = sched_req_bank;
    now.addr = sched_req_addr;
    now.data = sched_req_data;
    now.last = sched_req_last;
    return now;
  endfunction

  // Serve an entry fetch from the ECC page held in the neighbouring subchannel
  function automatic void take_fetch(request_t now);
    fetch_t answer;
    longint unsigned pair_key;
    dfi_pair_t page;
    host_pair_t beats;
    answer.bank = int'(now.bank);
    answer.addr = now.addr;
    pair_key = key(answer.bank, answer.addr);
    if (now.last !== 1'b1 || now.data !== '0)
      error($sformatf("fetch of bank %0d pair %0h: last %b, data not zero", now.bank, now.addr, now.last));
    if (fetch_open[answer.bank])
      error($sformatf("second fetch of bank %0d while one is outstanding", answer.bank));
    fetch_open[answer.bank] = 1;

    // A fetch must find the newest entry in its page
    if (newest_entry.exists(pair_key) && !entry_lost_allowed.exists(pair_key) && !poisoned.exists(pair_key)
        && page_entry(answer.bank, answer.addr) != newest_entry[pair_key])
      error($sformatf("fetch of bank %0d pair %0h found a stale page entry (fetch passed a writeback)", answer.bank,
                      answer.addr));

    trace(pair_key, "fetch");
    page = dram_read(answer.bank ^ 1, PAGE_BASE + (answer.addr >> 2));
    beats = host_beats(page);
    answer.entry = beats[answer.addr[1:0]];
    if (fetch_faults.exists(pair_key))
      answer.entry ^= fetch_faults[pair_key];
    answer.error = pair_flagged(page);
    if (sched_error_once.exists(pair_key)) begin
      answer.error = 1;
      sched_error_once.delete(pair_key);
    end
    if (answer.error) begin
      sched_errors++;
      if (fetch_errors.exists(pair_key))
        fetch_errors[pair_key]++;
      else
        fetch_errors[pair_key] = 1;
    end
    answer.due = par_cycles + sched_latency_lo + $urandom_range(sched_latency_hi - sched_latency_lo);
    answers.push_back(answer);
    sched_fetches++;
  endfunction

  // Apply a writeback to the page
  function automatic void take_writeback(request_t now);
    if (!writeback_open) begin
      if (now.last !== 1'b0)
        error($sformatf("writeback of bank %0d pair %0h: first beat has last set", now.bank, now.addr));
      writeback_open = 1;
      writeback_bank = int'(now.bank);
      writeback_addr = now.addr;
      writeback_low = now.data;
    end else begin
      entry_t entry;
      longint unsigned pair_key;
      bit known;
      writeback_open = 0;
      if (int'(now.bank) != writeback_bank || now.addr != writeback_addr || now.last !== 1'b1) begin
        error($sformatf("writeback second beat: bank %0d pair %0h last %b after bank %0d pair %0h", now.bank,
                        now.addr, now.last, writeback_bank, writeback_addr));
        return;
      end
      entry = {now.data, writeback_low};
      pair_key = key(writeback_bank, writeback_addr);
      known = 0;
      if (allowed_entries.exists(pair_key))
        foreach (allowed_entries[pair_key][i])
          if (allowed_entries[pair_key][i] == entry)
            known = 1;
      if (!known && !poisoned.exists(pair_key)) begin
        error($sformatf("writeback of bank %0d pair %0h carries an entry that no write produced", writeback_bank,
                        writeback_addr));
        if (allowed_entries.exists(pair_key))
          foreach (allowed_entries[pair_key][i])
            $display("  allowed %0d: %h", i, allowed_entries[pair_key][i]);
        $display("  written: %h", entry);
      end
      trace(pair_key, $sformatf("writeback entry %h", entry));
      store_page_entry(writeback_bank, writeback_addr, entry);
      sched_writebacks++;
    end
  endfunction

  function automatic void reset_state();
    answers.delete();
    answer_active = 0;
    for (int b = 0; b < 8; b++)
      fetch_open[b] = 0;
    writeback_open = 0;
    stalled_valid = 0;
  endfunction

  // Drive the response of the current clk_par cycle
  function automatic void drive_response();
    sched_rsp_valid = 0;
    sched_rsp_bank = 0;
    sched_rsp_error = 0;
    sched_rsp_data = 0;
    sched_rsp_last = 0;
    if (answers.size() == 0)
      return;
    if (!answer_active && answers[0].due > par_cycles)
      return;
    sched_rsp_valid = 1;
    sched_rsp_bank = 3'(answers[0].bank);
    sched_rsp_error = answers[0].error;
    sched_rsp_data = answer_active ? answers[0].entry[255:128] : answers[0].entry[127:0];
    sched_rsp_last = answer_active;
    if (answer_active) begin
      fetch_open[answers[0].bank] = 0;
      void'(answers.pop_front());
      answer_active = 0;
    end else
      answer_active = 1;
  endfunction

  always @(negedge clk_dfi) begin
    request_t now;
    now = sample();
    if (!clocks_known) begin
      sched_req_ready = 0;
      drive_response();
    end else begin
      // Requests change only at clk_par edges
      if (model_checks && !par_edge && now != previous)
        error("sched_req changed between clk_par rising edges");

      if (par_edge) begin
        par_cycles++;
        if (!rst_par_n) begin
          reset_edges++;
          reset_state();
          if (reset_edges >= 3 && now.valid)
            error("sched_req_valid high during the clk_par reset");
          sched_req_ready = 0;
          drive_response();
        end else begin
          reset_edges = 0;
          drive_response();

          // A stalled request stays until it transfers
          if (stalled_valid && (!now.valid || now != stalled))
            error("sched_req changed while stalled by sched_req_ready");

          sched_req_ready = 1;
          if (now.valid && !now.write && sched_hold_fetch)
            sched_req_ready = 0;
          else if ($urandom_range(99) < sched_stall_pct)
            sched_req_ready = 0;
          stalled_valid = now.valid && !sched_req_ready;
          stalled = now;
          if (now.valid) begin
            sched_last_activity = cycle;
            if (sched_req_ready) begin
              if (writeback_open && !now.write) begin
                error($sformatf("fetch of bank %0d between the beats of a writeback", now.bank));
                writeback_open = 0;
                take_fetch(now);
              end else if (now.write)
                take_writeback(now);
              else
                take_fetch(now);
            end
          end
        end
      end
      sched_busy = answers.size() > 0 || writeback_open;
      for (int b = 0; b < 8; b++)
        if (fetch_open[b])
          sched_busy = 1;
    end
    previous = now;
  end

endmodule

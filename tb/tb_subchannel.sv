// Controller, DFI model and scoreboard of one subchannel

`timescale 1ns / 1ps

module tb_subchannel
  import tb_pkg::*;
(
  input  int           index,
  input  logic         clk_dfi,
  input  logic         rst_dfi_n,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [1:0]   host_req_kind,
  output logic [7:0]   host_req_tag,
  output logic [31:0]  host_req_addr,
  output logic [255:0] host_req_data,
  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic [2:0]   host_rsp_status,
  input  logic [7:0]   host_rsp_tag,
  input  logic [255:0] host_rsp_data,
  input  logic         host_wack_valid,
  input  logic [7:0]   host_wack_tag,
  input  logic [319:0] dfi_wrdata,
  input  logic         dfi_wrdata_en,
  output logic [319:0] dfi_rddata,
  output logic         dfi_rddata_valid
);

  typedef struct {
    int unsigned addr;
    logic [1:0] kind;
    int accepted;
    dfi_pair_t received;
  } read_t;

  typedef struct {
    int start;
    int length;
    bit bound;
    int tag;
    int unsigned addr;
    dfi_pair_t data;
  } dfi_return_t;

  typedef struct {
    int tag;
    int beat;
    bit flag_beat;
    logic [2:0] status;
    logic [255:0] data;
    int last_dfi;
  } slot_beat_t;

  typedef struct {
    int tag;
    int unsigned addr;
    bit expired;
    int not_before;
    bit decodable;
    host_pair_t corrected;
    host_pair_t raw;
    int device;
    int beat;
    bit chosen;
    logic [2:0] status;
    bit use_raw;
  } late_response_t;

  typedef struct {
    int unsigned addr;
    int beat;
    logic [319:0] data;
  } capture_t;

  typedef struct {
    int tag;
    int due;
    int unsigned addr;
    bit late;
  } page_ack_t;

  typedef struct {
    op_t op;
    int issued;
  } data_write_t;

  int credits = 4;
  int dq_free;
  bit tag_used [256];
  bit tag_dead [256];
  int tag_cursor;

  bit write_active;
  int write_beat;
  op_t write_op;
  int write_tag;
  dfi_pair_t write_pair;
  entry_t write_entry;

  bit op_pending;
  op_t pending_op;
  int pending_tag = -1;
  bit pending_random;
  int pending_age;

  read_t reads [int];
  dfi_return_t returns [$];
  slot_beat_t slots [int];
  late_response_t corrections [$];
  late_response_t expiries [$];
  capture_t captures [int];
  dfi_pair_t captured_pair;
  bit capture_bad;
  page_ack_t page_acks [$];
  data_write_t data_writes [int];
  op_t retries [$];
  op_t rewrites [$];
  int completion_cycles [$];
  int held_tag = -1;
  bit slot_error_tag [256];
  bit write_cut = 0;
  bit late_after_queued = 0;
  int late_taken = 0;

  // Start as if a reset had just been cleared, so power-on is checked like any other reset
  bit in_reset = 1;
  bit reset_cleared = 1;
  bit previous_rst_n;
  int reset_fall;
  int reset_rise;

  // Allocate a free tag
  function automatic int allocate_tag();
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (tag_cursor + i) % 256;
      if (!tag_used[tag] && !tag_dead[tag]) begin
        tag_used[tag] = 1;
        tag_cursor = (tag + 1) % 256;
        return tag;
      end
    end
    error($sformatf("subchannel %0d: no free tag", index));
    return 0;
  endfunction

  // Take the tag that a directed operation names
  function automatic int claim_tag(int tag);
    if (tag_used[tag] || tag_dead[tag])
      error($sformatf("subchannel %0d: directed tag %0d is still in use", index, tag));
    tag_used[tag] = 1;
    return tag;
  endfunction

  function automatic bit read_pending(int unsigned addr);
    foreach (reads[tag])
      if (reads[tag].addr == addr)
        return 1;
    return 0;
  endfunction

  function automatic int unsigned random_in(int unsigned lo, int unsigned hi);
    return lo + $urandom_range(hi - lo);
  endfunction

  // Pick the next random operation
  function automatic bit choose_random(output op_t op);
    traffic_t mix;
    int roll;
    mix = traffic[index];
    op = '{default: 0};
    if ($urandom_range(99) < mix.idle_pct)
      return 0;
    roll = $urandom_range(99);
    if (roll < mix.read_pct) begin
      op.kind = KIND_READ;
      op.addr = random_in(mix.addr_lo, mix.addr_hi);
    end else if (roll < mix.read_pct + mix.page_read_pct) begin
      op.kind = KIND_PAGE_READ;
      op.addr = $urandom_range(1) == 1 ? PAGE_BASE + random_in(mix.page_lo, mix.page_hi) : SPARE_BASE + $urandom_range(15);
    end else if (roll < mix.read_pct + mix.page_read_pct + mix.page_write_pct) begin
      op.kind = KIND_PAGE_WRITE;
      op.addr = SPARE_BASE + $urandom_range(15);
    end else begin
      op.kind = KIND_WRITE;
      op.addr = random_in(mix.addr_lo, mix.addr_hi);
    end

    // Keep writes away from pairs that still have reads in flight
    if (op.kind == KIND_WRITE || op.kind == KIND_PAGE_WRITE) begin
      int tries;
      tries = 0;
      while (read_pending(op.addr) && tries < 4) begin
        op.addr = (op.kind == KIND_WRITE) ? random_in(mix.addr_lo, mix.addr_hi) : SPARE_BASE + $urandom_range(15);
        tries++;
      end
      if (read_pending(op.addr))
        op.kind = (op.kind == KIND_WRITE) ? KIND_READ : KIND_PAGE_READ;
    end
    if (poisoned.exists(key(index, op.addr)))
      return 0;
    return 1;
  endfunction

  // Decide whether the pending operation may go out in this cycle
  function automatic bit op_legal(op_t op);
    int lead;
    lead = read_lead;
    if (op.hold)
      return 1;
    case (op.kind)
      KIND_READ, KIND_PAGE_READ: begin
        if (op.misuse == MISUSE_LATE_DATA)
          return cycle + lead + 1 >= dq_free;
        if (op.misuse == MISUSE_EARLY_DATA)
          return cycle + lead - 1 >= dq_free;
        return cycle + lead >= dq_free;
      end
      default: begin
        if (read_pending(op.addr))
          return 0;
        if (op.kind == KIND_WRITE && credits == 0 && op.misuse != MISUSE_OVER_CREDIT)
          return 0;
        return cycle + 5 >= dq_free;
      end
    endcase
  endfunction

  // Schedule the DFI data of a read
  function automatic void schedule_return(int start, int length, bit bound, int tag, int unsigned addr);
    dfi_return_t item;
    item.start = start;
    item.length = length;
    item.bound = bound;
    item.tag = tag;
    item.addr = addr;
    item.data = '0;
    returns.push_back(item);
    if (start + 4 > dq_free)
      dq_free = start + 4;
  endfunction

  function automatic void protocol_event();
    count_event(index, COUNT_PROTOCOL);
    expected_sticky[index] = 1;
  endfunction

  // Start a write once its first beat transfers
  function automatic void start_write(op_t op, int tag);
    write_active = 1;
    write_beat = 0;
    write_op = op;
    write_tag = tag;
    encode_pair(op.data, write_pair, write_entry);
    write_cut = 0;
    if (op.kind == KIND_WRITE && op.misuse != MISUSE_BROKEN_WRITE && op.misuse != MISUSE_CUT_WRITE) begin
      if (op.misuse == MISUSE_OVER_CREDIT) begin
        tag_dead[tag] = 1;
        protocol_event();
      end else begin
        data_write_t record;
        credits--;
        record.op = op;
        record.issued = cycle;
        data_writes[tag] = record;
        if (unacked_writes.exists(key(index, op.addr)))
          unacked_writes[key(index, op.addr)]++;
        else
          unacked_writes[key(index, op.addr)] = 1;
        newest_entry[key(index, op.addr)] = write_entry;
        written_data[key(index, op.addr)] = op.data;
        trace(key(index, op.addr), $sformatf("write tag %0d entry %h", tag, write_entry));
        allowed_entries[key(index, op.addr)].push_back(write_entry);
        if (allowed_entries[key(index, op.addr)].size() > 16)
          void'(allowed_entries[key(index, op.addr)].pop_front());
        if (entry_lost_allowed.exists(key(index, op.addr)))
          entry_lost_allowed.delete(key(index, op.addr));
      end
    end
  endfunction

  // Finish a write whose fourth beat transferred in this cycle
  function automatic void finish_write();
    for (int p = 0; p < 4; p++) begin
      capture_t item;
      item.addr = write_op.addr;
      item.beat = p;
      item.data = write_pair[p];
      captures[cycle + 2 + p] = item;
    end
    if (cycle + 6 > dq_free)
      dq_free = cycle + 6;
    if (write_op.kind == KIND_PAGE_WRITE) begin
      page_ack_t ack;
      ack.tag = write_tag;
      ack.due = cycle + 5;
      ack.addr = write_op.addr;
      ack.late = 0;
      page_acks.push_back(ack);
    end
    if (data_writes.exists(write_tag))
      data_writes[write_tag].issued = cycle;
    write_active = 0;
  endfunction

  // Drop every expectation when the partition's clk_dfi domain resets
  function automatic void clear_for_reset();
    foreach (captures[c])
      poisoned[key(index, captures[c].addr)] = 1;
    foreach (data_writes[tag]) begin
      op_t op;
      op = data_writes[tag].op;
      op.hold = 0;
      poisoned[key(index, op.addr)] = 1;
      unacked_writes[key(index, op.addr)]--;
      rewrites.push_back(op);
    end
    foreach (page_acks[i])
      poisoned[key(index, page_acks[i].addr)] = 1;
    write_active = 0;
    op_pending = 0;
    pending_tag = -1;
    foreach (fetch_errors[pair_key])
      if (int'(pair_key >> 32) == index)
        fetch_errors[pair_key] = 0;
    reads.delete();
    slots.delete();
    corrections.delete();
    expiries.delete();
    captures.delete();
    page_acks.delete();
    data_writes.delete();
    retries.delete();
    completion_cycles.delete();
    foreach (returns[i])
      returns[i].bound = 0;
    for (int tag = 0; tag < 256; tag++)
      tag_used[tag] = 0;
    held_tag = -1;
    late_after_queued = 0;
    credits = 4;
    for (int c = 0; c < 6; c++)
      expected_count[index][c] = 0;
    expected_sticky[index] = 0;
    last_device_known[index] = 0;
  endfunction

  // Predict the response of a pair whose first DFI cycle is now
  function automatic void predict(ref dfi_return_t item);
    int last_dfi;
    read_t record;
    bit flagged;
    host_pair_t host;
    last_dfi = item.start + 3;
    item.data = dram_read(index, item.addr);
    if (!item.bound)
      return;
    record = reads[item.tag];
    record.received = item.data;
    reads[item.tag] = record;
    flagged = pair_flagged(item.data);
    host = host_beats(item.data);
    if (flagged && record.kind == KIND_READ) begin
      slot_beat_t beat;
      beat.tag = item.tag;
      beat.beat = 0;
      beat.flag_beat = 1;
      beat.status = STATUS_DEFERRED;
      beat.data = '0;
      beat.last_dfi = last_dfi;
      slots[last_dfi + 2] = beat;
    end else
      for (int p = 0; p < 4; p++) begin
        slot_beat_t beat;
        beat.tag = item.tag;
        beat.beat = p;
        beat.flag_beat = 0;
        beat.status = flagged ? STATUS_UNCORRECTABLE : STATUS_CLEAN;
        beat.data = host[p];
        beat.last_dfi = last_dfi;
        slots[last_dfi + 2 + p] = beat;
      end
  endfunction

  function automatic void release_read(int tag);
    reads.delete(tag);
    tag_used[tag] = 0;
  endfunction

  // Check an in-slot beat
  function automatic void check_slot(slot_beat_t expected);
    string name;
    name = $sformatf("subchannel %0d tag %0d", index, expected.tag);
    if (!host_rsp_valid) begin
      error($sformatf("%s: no in-slot beat %0d in cycle %0d (last DFI cycle %0d)", name, expected.beat, cycle,
                      expected.last_dfi));
      return;
    end
    if (int'(host_rsp_tag) != expected.tag) begin
      error($sformatf("%s: in-slot beat carries tag %0d", name, host_rsp_tag));
      return;
    end
    if (expected.flag_beat) begin
      read_t record;
      record = reads[expected.tag];
      if (host_rsp_data != 0)
        error($sformatf("%s: %s beat with nonzero data", name, status_name(host_rsp_status)));
      trace(key(index, record.addr), $sformatf("tag %0d %s", expected.tag, status_name(host_rsp_status)));
      if (host_rsp_status == STATUS_DEFERRED) begin
        late_response_t item;
        longint unsigned pair_key;
        entry_t entry;
        pair_key = key(index, record.addr);
        entry = newest_entry.exists(pair_key) ? newest_entry[pair_key] : '0;
        if (fetch_faults.exists(pair_key))
          entry ^= fetch_faults[pair_key];
        item.tag = expected.tag;
        item.addr = record.addr;
        item.expired = 0;
        item.not_before = cycle + 1;
        item.decodable = decode_pair(record.received, entry, item.corrected, item.device);
        item.raw = host_beats(record.received);
        item.beat = 0;
        item.chosen = 0;
        corrections.push_back(item);
        if (corrections.size() > max_deferred_outstanding[index])
          max_deferred_outstanding[index] = corrections.size();
      end else if (host_rsp_status == STATUS_RETRY) begin
        op_t again;
        int recent;
        recent = 0;
        foreach (completion_cycles[i])
          if (completion_cycles[i] >= cycle - 2)
            recent++;
        if (corrections.size() + recent < decoders + 1)
          error($sformatf("%s: retry with only %0d pairs in the correction queue", name, corrections.size()));
        count_event(index, COUNT_RETRY);
        again = '{default: 0};
        again.kind = KIND_READ;
        again.addr = record.addr;
        retries.push_back(again);
        release_read(expected.tag);
      end else
        error($sformatf("%s: flagged read answered %s in slot", name, status_name(host_rsp_status)));
      return;
    end
    if (host_rsp_status != expected.status || host_rsp_data != expected.data) begin
      if (!slot_error_tag[expected.tag])
        error($sformatf("%s: in-slot beat %0d is %s, expected %s%s", name, expected.beat,
                        status_name(host_rsp_status), status_name(expected.status),
                        host_rsp_status == expected.status ? " (data differs)" : ""));
      slot_error_tag[expected.tag] = 1;
    end
    if (expected.beat == 3) begin
      slot_error_tag[expected.tag] = 0;
      if (expected.status == STATUS_UNCORRECTABLE)
        count_event(index, COUNT_UNCORRECTABLE);
      else if (cycle - expected.last_dfi > max_clean_latency)
        max_clean_latency = cycle - expected.last_dfi;
      if (cycle - expected.last_dfi > 8)
        error($sformatf("%s: clean read latency %0d", name, cycle - expected.last_dfi));
      release_read(expected.tag);
    end
  endfunction

  // Check an out-of-slot beat
  function automatic void check_late_beat();
    late_response_t item;
    bit from_corrections;
    string name;
    name = $sformatf("subchannel %0d tag %0d", index, host_rsp_tag);
    if (held_tag >= 0 && held_tag != int'(host_rsp_tag)) begin
      error($sformatf("%s: out-of-slot beat replaced held tag %0d before it transferred", name, held_tag));
      held_tag = -1;
    end
    if (corrections.size() > 0 && corrections[0].tag == int'(host_rsp_tag)) begin
      item = corrections[0];
      from_corrections = 1;
    end else if (expiries.size() > 0 && expiries[0].tag == int'(host_rsp_tag)) begin
      item = expiries[0];
      from_corrections = 0;
    end else begin
      error($sformatf("%s: unexpected out-of-slot beat, status %s (next correction tag %0d, next expiry tag %0d)",
                      name, status_name(host_rsp_status), corrections.size() > 0 ? corrections[0].tag : -1,
                      expiries.size() > 0 ? expiries[0].tag : -1));
      return;
    end
    if (cycle < item.not_before)
      error($sformatf("%s: out-of-slot response before its descriptor expired", name));

    // Choose the outcome on the first beat
    if (!item.chosen) begin
      // Expect an expired answer that waited at the end of a queued pair's response to go next
      // An expired tag joins the waiting answers two cycles after its descriptor's age reaches the lead.
      if (late_after_queued && expiries.size() > 0 && expiries[0].not_before + 2 < late_taken) begin
        expired_turns[index]++;
        if (from_corrections)
          error($sformatf("%s: second queued pair in a row while expired tag %0d waited from cycle %0d", name,
                          expiries[0].tag, expiries[0].not_before + 2));
      end
      late_after_queued = from_corrections;
      item.chosen = 1;
      item.status = host_rsp_status;
      if (item.expired) begin
        if (host_rsp_status != STATUS_UNCORRECTABLE)
          error($sformatf("%s: expired descriptor answered %s", name, status_name(host_rsp_status)));
      end else if (host_rsp_status == STATUS_CORRECTED) begin
        int same_pair;
        same_pair = 0;
        foreach (corrections[i])
          if (corrections[i].addr == item.addr)
            same_pair++;
        if (!item.decodable)
          error($sformatf("%s: pair with an undecodable codeword answered corrected", name));
        else if (same_pair == 1 && fetch_errors.exists(key(index, item.addr)) && fetch_errors[key(index, item.addr)] > 0)
          error($sformatf("%s: pair %0h answered corrected although its entry fetch failed", name, item.addr));
        item.use_raw = 0;
      end else if (host_rsp_status == STATUS_UNCORRECTABLE) begin
        longint unsigned pair_key;
        pair_key = key(index, item.addr);
        // A failed entry fetch leaves the pair as read, and an undecodable
        // codeword leaves only itself as read
        item.use_raw = 0;
        if (fetch_errors.exists(pair_key) && fetch_errors[pair_key] > 0) begin
          fetch_errors[pair_key]--;
          item.use_raw = 1;
        end else if (item.decodable)
          error($sformatf("%s: decodable pair %0h answered uncorrectable without an entry error", name, item.addr));
      end else
        error($sformatf("%s: out-of-slot beat with status %s", name, status_name(host_rsp_status)));
    end else if (host_rsp_status != item.status)
      error($sformatf("%s: out-of-slot beat %0d changed status to %s", name, item.beat, status_name(host_rsp_status)));

    // Check the data of this beat
    if (item.expired) begin
      if (host_rsp_data != 0)
        error($sformatf("%s: expired descriptor beat %0d with nonzero data", name, item.beat));
    end else if (host_rsp_data != (item.use_raw ? item.raw[item.beat] : item.corrected[item.beat])) begin
      if (!slot_error_tag[item.tag])
        error($sformatf("%s: %s beat %0d data differs from the model (pair %0h)", name, status_name(item.status),
                        item.beat, item.addr));
      slot_error_tag[item.tag] = 1;
    end

    // Transfer when the controller is ready
    if (host_rsp_ready) begin
      held_tag = -1;
      item.beat++;
      if (item.beat == 4) begin
        late_taken = cycle;
        slot_error_tag[item.tag] = 0;
        if (item.status == STATUS_CORRECTED) begin
          count_event(index, COUNT_CORRECTED);
          if (item.device >= 0) begin
            count_event(index, COUNT_FAILED_DEVICE);
            expected_count[index][COUNT_LAST_DEVICE] = item.device;
            last_device_known[index] = 1;
          end
          if (window_open) begin
            slot_cycles_sum += longint'(cycle - item.not_before + 1);
            slot_cycles_count++;
            if (cycle - item.not_before + 1 > slot_cycles_max)
              slot_cycles_max = cycle - item.not_before + 1;
            if (corrected_count[index] == 0)
              corrected_first[index] = cycle;
            corrected_last[index] = cycle;
            corrected_count[index]++;
          end
        end else
          count_event(index, COUNT_UNCORRECTABLE);
        release_read(item.tag);
        if (from_corrections) begin
          void'(corrections.pop_front());
          completion_cycles.push_back(cycle);
          if (completion_cycles.size() > 8)
            void'(completion_cycles.pop_front());
        end else
          void'(expiries.pop_front());
        return;
      end
    end else
      held_tag = int'(host_rsp_tag);
    if (from_corrections)
      corrections[0] = item;
    else
      expiries[0] = item;
  endfunction

  // Check a write acknowledgement and the page acknowledgements due
  function automatic void check_acks();
    if (host_wack_valid) begin
      int tag;
      int found;
      tag = int'(host_wack_tag);
      found = -1;
      foreach (page_acks[i])
        if (page_acks[i].tag == tag)
          found = i;
      if (data_writes.exists(tag)) begin
        op_t op;
        longint unsigned pair_key;
        op = data_writes[tag].op;
        pair_key = key(index, op.addr);
        if (cycle - data_writes[tag].issued < ack_latency_min)
          ack_latency_min = cycle - data_writes[tag].issued;
        if (cycle - data_writes[tag].issued > ack_latency_max)
          ack_latency_max = cycle - data_writes[tag].issued;
        ack_latency_sum += longint'(cycle - data_writes[tag].issued);
        ack_count++;
        data_writes.delete(tag);
        unacked_writes[pair_key]--;
        credits++;
        tag_used[tag] = 0;
        last_ack_cycle[pair_key] = cycle;
        trace(pair_key, $sformatf("write tag %0d acknowledged", tag));
        poisoned.delete(pair_key);

      end else if (found >= 0) begin
        if (page_acks[found].due > cycle && !page_acks[found].late)
          error($sformatf("subchannel %0d: ECC-page write tag %0d acknowledged before its last DFI cycle", index, tag));
        poisoned.delete(key(index, page_acks[found].addr));
        page_acks.delete(found);
        tag_used[tag] = 0;
      end else
        error($sformatf("subchannel %0d: acknowledgement of unknown write tag %0d", index, tag));
    end
    foreach (page_acks[i])
      if (page_acks[i].due <= cycle && !page_acks[i].late && !host_wack_valid && !in_reset) begin
        error($sformatf("subchannel %0d: ECC-page write tag %0d not acknowledged in cycle %0d", index, page_acks[i].tag,
                        page_acks[i].due));
        page_acks[i].late = 1;
      end
  endfunction

  // Check the DFI write side
  function automatic void check_write_capture(bit lenient);
    if (captures.exists(cycle)) begin
      capture_t item;
      item = captures[cycle];
      captures.delete(cycle);
      if (item.beat == 0)
        capture_bad = 0;
      if (!dfi_wrdata_en) begin
        if (!lenient)
          error($sformatf("subchannel %0d: no DFI write data in cycle %0d for pair %0h cycle %0d", index, cycle, item.addr,
                          item.beat));
        capture_bad = 1;
      end else if (dfi_wrdata != item.data) begin
        if (!capture_bad)
          error($sformatf("subchannel %0d: DFI write data of pair %0h cycle %0d differs from the encoder model", index,
                          item.addr, item.beat));
        capture_bad = 1;
      end
      captured_pair[item.beat] = dfi_wrdata;
      if (window_open && dfi_wrdata_en)
        window_pairs[index]++;
      if (item.beat == 3) begin
        dram[key(index, item.addr)] = captured_pair;
        if (capture_bad && lenient)
          poisoned[key(index, item.addr)] = 1;
      end
    end else if (dfi_wrdata_en && !lenient)
      error($sformatf("subchannel %0d: unexpected DFI write data in cycle %0d", index, cycle));
  endfunction

  // Present the next request
  function automatic void drive_request();
    host_req_valid = 0;
    host_req_kind = 0;
    host_req_tag = 0;
    host_req_addr = 0;
    host_req_data = 0;

    // Cut the write after two beats with the first beat of the next request
    if (write_active && write_op.misuse == MISUSE_CUT_WRITE && write_beat == 2 && host_req_ready) begin
      write_active = 0;
      tag_used[write_tag] = 0;
      write_cut = 1;
    end

    // Continue a write
    if (write_active) begin
      if (!host_req_ready) begin
        if (!in_reset)
          error($sformatf("subchannel %0d: host_req_ready fell inside a write", index));
        write_active = 0;
        return;
      end
      if (write_op.misuse == MISUSE_BROKEN_WRITE && write_beat == 2) begin
        write_active = 0;
        tag_used[write_tag] = 0;
        return;
      end
      host_req_valid = 1;
      host_req_kind = write_op.kind;
      host_req_tag = 8'(write_tag);
      host_req_addr = write_op.addr;
      host_req_data = write_op.data[write_beat];
      write_beat++;
      if (write_beat == 4)
        finish_write();
      return;
    end

    // Choose an operation
    if (!op_pending) begin
      pending_random = 0;
      pending_age = 0;
      if (directed[index].size() > 0 && (!in_reset || directed[index][0].hold)) begin
        pending_op = directed[index].pop_front();
        op_pending = 1;
      end else if (!in_reset && rewrites.size() > 0) begin
        pending_op = rewrites.pop_front();
        op_pending = 1;
      end else if (!in_reset && retries.size() > 0) begin
        pending_op = retries.pop_front();
        op_pending = 1;
      end else if (!in_reset && traffic[index].enable) begin
        op_pending = choose_random(pending_op);
        pending_random = 1;
      end
      if (op_pending && (pending_op.kind == KIND_WRITE || pending_op.kind == KIND_PAGE_WRITE)
          && !pending_op.given_data) begin
        pending_op.data = random_host_pair();
        pending_op.given_data = 1;
      end
    end
    if (!op_pending || (in_reset && !pending_op.hold))
      return;

    // Give up a random operation that waits too long, as a controller would pick another
    if (!op_legal(pending_op)) begin
      if (window_open && pending_op.kind == KIND_WRITE && credits == 0)
        window_credit_waits[index]++;
      pending_age++;
      if (pending_random && pending_age > 16 && pending_tag < 0)
        op_pending = 0;
      return;
    end

    // Requests that put data on DFI without a descriptor
    if (pending_op.misuse == MISUSE_NO_DESCRIPTOR || pending_op.misuse == MISUSE_SHORT_RUN) begin
      schedule_return(cycle + read_lead, pending_op.misuse == MISUSE_SHORT_RUN ? 2 : 4, 0, -1, pending_op.addr);
      protocol_event();
      op_pending = 0;
      return;
    end

    if (pending_tag < 0)
      pending_tag = pending_op.given_tag ? claim_tag(pending_op.tag) : allocate_tag();
    host_req_valid = 1;
    host_req_kind = pending_op.kind;
    host_req_tag = 8'(pending_tag);
    host_req_addr = pending_op.addr;
    host_req_data = (pending_op.kind == KIND_WRITE || pending_op.kind == KIND_PAGE_WRITE) ? pending_op.data[0] : '0;

    // No write to a pair before its earlier reads have ended
    if (pending_op.kind == KIND_WRITE || pending_op.kind == KIND_PAGE_WRITE)
      assert (!read_pending(pending_op.addr))
      else error($sformatf("subchannel %0d: write to pair %0h while a read of it is in flight", index, pending_op.addr));

    if (!host_req_ready)
      return;

    // Flag a read of a pair whose write the clk_dfi reset lost and that is not yet rewritten
    if (pending_op.kind == KIND_READ)
      foreach (rewrites[i])
        if (rewrites[i].addr == pending_op.addr)
          error($sformatf("subchannel %0d: read of pair %0h before the rewrite of its lost write", index,
                          pending_op.addr));

    // Transfer
    if (pending_op.kind == KIND_READ || pending_op.kind == KIND_PAGE_READ) begin
      read_t record;
      int offset;
      record.addr = pending_op.addr;
      record.kind = pending_op.kind;
      record.accepted = cycle;
      record.received = '0;
      reads[pending_tag] = record;
      offset = 0;
      if (pending_op.misuse == MISUSE_LATE_DATA)
        offset = 1;
      else if (pending_op.misuse == MISUSE_EARLY_DATA)
        offset = -1;
      if (offset != 0) begin
        late_response_t item;
        item = '{default: 0};
        item.tag = pending_tag;
        item.addr = pending_op.addr;
        item.expired = 1;
        item.not_before = cycle + read_lead;
        expiries.push_back(item);
        protocol_event();
        protocol_event();
      end
      schedule_return(cycle + read_lead + offset, 4, offset == 0, pending_tag, pending_op.addr);
    end else begin
      start_write(pending_op, pending_tag);
      write_beat = 1;
      if (pending_op.misuse == MISUSE_BROKEN_WRITE || pending_op.misuse == MISUSE_CUT_WRITE)
        protocol_event();
    end
    op_pending = 0;
    pending_tag = -1;
  endfunction

  // Drive DFI read data
  function automatic void drive_read_data();
    dfi_rddata_valid = 0;
    dfi_rddata = {10{32'($urandom)}};
    if (returns.size() > 0 && returns[0].start <= cycle) begin
      dfi_return_t item;
      item = returns[0];
      if (cycle == item.start)
        predict(item);
      dfi_rddata_valid = 1;
      dfi_rddata = item.data[cycle - item.start];
      if (window_open)
        window_pairs[index]++;
      if (cycle == item.start + item.length - 1)
        void'(returns.pop_front());
      else
        returns[0] = item;
    end
  endfunction

  // Follow the clk_dfi reset
  function automatic bit follow_reset();
    bit lenient;
    lenient = 0;
    if (!rst_dfi_n && previous_rst_n) begin
      in_reset = 1;
      reset_cleared = 0;
      reset_fall = cycle;
      if (!host_req_ready)
        error($sformatf("subchannel %0d: host_req_ready fell before two clk_dfi edges of reset", index));
    end
    if (in_reset) begin
      lenient = 1;
      if (!reset_cleared && cycle >= reset_fall + 4) begin
        if (host_req_ready)
          error($sformatf("subchannel %0d: host_req_ready still high four cycles into reset", index));
        clear_for_reset();
        reset_cleared = 1;
      end
      if (reset_cleared && cycle > 12 && (host_rsp_valid || host_wack_valid || dfi_wrdata_en))
        error($sformatf("subchannel %0d: output active during reset", index));
      if (rst_dfi_n && !previous_rst_n)
        reset_rise = cycle;
      if (rst_dfi_n && reset_cleared && host_req_ready) begin
        $display("cycle %0d: subchannel %0d ready %0d cycles after reset release", cycle, index, cycle - reset_rise);
        if (cycle - reset_rise < 16 || cycle - reset_rise > 24)
          error($sformatf("subchannel %0d: host_req_ready returned %0d cycles after reset release", index,
                          cycle - reset_rise));
        in_reset = 0;
        lenient = 0;
      end
    end
    previous_rst_n = rst_dfi_n;
    agent_in_reset[index] = in_reset;
    return lenient;
  endfunction

  // Report reads that never got a final response
  function automatic void check_timeouts();
    foreach (reads[tag])
      if (cycle - reads[tag].accepted > 3000) begin
        error($sformatf("subchannel %0d: read tag %0d of pair %0h has no final response", index, tag, reads[tag].addr));
        reads[tag].accepted = cycle;
      end
    foreach (data_writes[tag])
      if (cycle - data_writes[tag].issued > 3000) begin
        error($sformatf("subchannel %0d: write tag %0d of pair %0h never acknowledged", index, tag,
                        data_writes[tag].op.addr));
        data_writes[tag].issued = cycle;
      end
  endfunction

  always @(negedge clk_dfi) begin
    bit lenient;
    if (clocks_known) begin
      lenient = follow_reset();
      host_rsp_ready = ($urandom_range(99) >= traffic[index].rsp_stall_pct);
      check_write_capture(lenient);
      if (slots.exists(cycle)) begin
        slot_beat_t beat;
        beat = slots[cycle];
        slots.delete(cycle);
        if (!lenient || host_rsp_valid)
          check_slot(beat);
      end else if (host_rsp_valid && !(lenient && reset_cleared))
        check_late_beat();
      if (!(lenient && reset_cleared))
        check_acks();
      if (credits > 4)
        error($sformatf("subchannel %0d: more than four write credits returned", index));
      drive_request();
      if (write_cut) begin
        error($sformatf("subchannel %0d: no write transfer in the cycle that cuts a write", index));
        write_cut = 0;
      end
      drive_read_data();
      if (cycle % 256 == 0)
        check_timeouts();
      agent_busy[index] = op_pending || write_active || reads.size() > 0 || returns.size() > 0 || slots.size() > 0
                      || corrections.size() > 0 || expiries.size() > 0 || captures.size() > 0
                      || page_acks.size() > 0 || data_writes.size() > 0 || retries.size() > 0
                      || rewrites.size() > 0 || directed[index].size() > 0 || in_reset;
    end else begin
      host_req_valid = 0;
      host_rsp_ready = 1;
      dfi_rddata_valid = 0;
      dfi_rddata = 0;
      previous_rst_n = rst_dfi_n;
    end
  end

endmodule

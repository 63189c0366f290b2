-- Parity-cache ordering, message level

const
  FAULT : 0;

  -- Two write credits and one read slot, against four and five in the
  -- partition, already let writes and reads of two pairs collide. Left out:
  -- the other banks, the flush walk beyond the one shared index, and the skew
  -- between the clk_par reset synchronizers, which the tag clear outlasts.
  CREDITS : 2;
  READ_SLOTS : 1;
  QUEUE_DEPTH : 3;
  WB_DEPTH : 2;
  RSP_DEPTH : 2;
  JUNK : 2;

  -- Seeded faults, selected by FAULT
  F_WRITE_AFTER_READ : 1;
  F_FETCH_PASSES_WRITEBACK : 2;
  F_KEEP_OWED_ON_CS_RESET : 3;
  F_NO_READ_RESEND : 4;
  F_LOSS_MISSES_BUFFER : 5;
  F_FILL_ON_ERROR : 6;
  F_SCHED_KEEPS_FETCH : 7;
  F_READS_BYPASS_WRITES : 8;
  F_READ_BEFORE_REWRITE : 9;

type
  -- Both pairs share cache index 0 and differ in tag and in ECC-page pair
  Pair : scalarset(2);
  Value : 0..2;
  Slot : 0..QUEUE_DEPTH - 1;
  Count : 0..QUEUE_DEPTH;
  ReadSlot : 0..READ_SLOTS - 1;

  EntryKind : enum { ENTRY_WRITE, ENTRY_READ };
  Entry : record
    kind : EntryKind;
    pair : Pair;
    value : Value;
    slot : ReadSlot;
    beats : 0..2;
    halves : 0..1;
    first : Value;
    first_error : boolean;
  end;

  RspKind : enum { RSP_ACK, RSP_DATA0, RSP_DATA1 };
  Rsp : record
    kind : RspKind;
    value : Value;
    failed : boolean;
  end;

  Line : record
    valid : boolean;
    dirty : boolean;
    pair : Pair;
    value : Value;
  end;

  Victim : record
    pair : Pair;
    value : Value;
  end;

  OpKind : enum { OP_NONE, OP_WRITE, OP_READ };
  OpPhase : enum { PHASE_LOOKUP, PHASE_FETCH, PHASE_FILL };

  ReadState : enum { READ_IDLE, READ_AT_DRAM, READ_QUEUED };
  HostRead : record
    state : ReadState;
    pair : Pair;
    value : Value;
    excused : boolean;
  end;

  Rewrite : record
    pending : boolean;
    value : Value;
  end;

var
  -- partition and controller
  queue : array [Slot] of Entry;
  queue_count : Count;
  reads : array [ReadSlot] of HostRead;
  rewrite : array [Pair] of Rewrite;
  expect : array [Pair] of Value;
  dfi_reset : boolean;
  bank_saw_reset : boolean;

  -- no new request or reset from here on, so every open request must drain
  calm : boolean;

  -- response wires, oldest first
  rsp_chan : array [0..RSP_DEPTH - 1] of Rsp;
  rsp_count : 0..RSP_DEPTH;

  -- bank
  line : Line;
  recv_half : boolean;
  recv_pair : Pair;
  recv_value : Value;
  op : OpKind;
  op_pair : Pair;
  op_value : Value;
  op_phase : OpPhase;
  op_dropped : boolean;
  flush_active : boolean;
  lost_flag : boolean;

  -- writeback buffer, oldest first, and scheduler
  wb : array [0..WB_DEPTH - 1] of Victim;
  wb_count : 0..WB_DEPTH;
  sched_busy : boolean;
  sched_pair : Pair;
  sched_value : Value;
  sched_error : boolean;
  mem : array [Pair] of Value;

  -- newest symbols the bank has stored for each pair
  latest : array [Pair] of Value;

-- Queue helpers

function beats_needed(kind : EntryKind) : 0..2;
begin
  if kind = ENTRY_WRITE then
    return 2;
  end;
  return 1;
end;

function writes_queued() : Count;
var n : Count;
begin
  n := 0;
  for i : Slot do
    if i < queue_count then
      if queue[i].kind = ENTRY_WRITE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function write_pending(p : Pair) : boolean;
begin
  if rewrite[p].pending then
    return true;
  end;
  for i : Slot do
    if i < queue_count then
      if queue[i].kind = ENTRY_WRITE & queue[i].pair = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function read_open(p : Pair) : boolean;
begin
  for r : ReadSlot do
    if reads[r].state != READ_IDLE then
      if reads[r].pair = p then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure remove_entry(i : Slot);
begin
  for j : Slot do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure append_entry(kind : EntryKind; p : Pair; v : Value; r : ReadSlot);
begin
  assert queue_count < QUEUE_DEPTH "partition queue overflow";
  undefine queue[queue_count];
  queue[queue_count].kind := kind;
  queue[queue_count].pair := p;
  queue[queue_count].beats := 0;
  if kind = ENTRY_WRITE then
    queue[queue_count].value := v;
  else
    queue[queue_count].slot := r;
    queue[queue_count].halves := 0;
  end;
  queue_count := queue_count + 1;
end;

-- Response wires and buffers

procedure send_rsp(kind : RspKind; v : Value; e : boolean);
begin
  assert rsp_count < RSP_DEPTH "response wires overflow";
  rsp_chan[rsp_count].kind := kind;
  rsp_chan[rsp_count].value := v;
  rsp_chan[rsp_count].failed := e;
  rsp_count := rsp_count + 1;
end;

procedure pop_rsp();
begin
  for j : 0..RSP_DEPTH - 2 do
    if j + 1 < rsp_count then
      rsp_chan[j] := rsp_chan[j + 1];
    end;
  end;
  rsp_count := rsp_count - 1;
  undefine rsp_chan[rsp_count];
end;

procedure push_victim();
begin
  assert wb_count < WB_DEPTH "writeback buffer overflow";
  wb[wb_count].pair := line.pair;
  wb[wb_count].value := line.value;
  wb_count := wb_count + 1;
end;

function wb_holds(p : Pair) : boolean;
begin
  for j : 0..WB_DEPTH - 1 do
    if j < wb_count then
      if wb[j].pair = p then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Value a pair's owner holds below the cache
function below_cache(p : Pair) : Value;
var v : Value;
begin
  v := mem[p];
  for j : 0..WB_DEPTH - 1 do
    if j < wb_count then
      if wb[j].pair = p then
        v := wb[j].value;
      end;
    end;
  end;
  return v;
end;

procedure end_op();
begin
  op := OP_NONE;
  undefine op_pair;
  undefine op_value;
  undefine op_phase;
  undefine op_dropped;
end;

procedure start_op(kind : OpKind; p : Pair; v : Value);
begin
  op := kind;
  op_pair := p;
  if kind = OP_WRITE then
    op_value := v;
  end;
  op_phase := PHASE_LOOKUP;
  op_dropped := false;
end;

procedure store_line(p : Pair; v : Value; dirty : boolean);
begin
  line.valid := true;
  line.dirty := dirty;
  line.pair := p;
  line.value := v;
end;

-- Controller

ruleset p : Pair; v : 0..1 do
  rule "host writes a pair"
    !calm
    & !dfi_reset
    & writes_queued() < CREDITS
    & (!read_open(p) | FAULT = F_WRITE_AFTER_READ)
  ==>
  begin
    append_entry(ENTRY_WRITE, p, v, 0);
    expect[p] := v;
    rewrite[p].pending := false;
    undefine rewrite[p].value;
  end;
end;

ruleset p : Pair; r : ReadSlot do
  rule "host reads a pair"
    !calm
    & !dfi_reset
    & reads[r].state = READ_IDLE
    & (!rewrite[p].pending | FAULT = F_READ_BEFORE_REWRITE)
  ==>
  begin
    reads[r].state := READ_AT_DRAM;
    reads[r].pair := p;
    reads[r].value := expect[p];
    reads[r].excused := false;
  end;
end;

ruleset r : ReadSlot do
  rule "read is clean"
    reads[r].state = READ_AT_DRAM
  ==>
  begin
    undefine reads[r];
    reads[r].state := READ_IDLE;
  end;

  rule "read is flagged, entry read queued"
    reads[r].state = READ_AT_DRAM
  ==>
  begin
    append_entry(ENTRY_READ, reads[r].pair, 0, r);
    reads[r].state := READ_QUEUED;
  end;
end;

-- Request beats, partition to bank

ruleset i : Slot do
  rule "partition sends a beat"
    !dfi_reset
    & op = OP_NONE
    & i < queue_count
    & queue[i].beats < beats_needed(queue[i].kind)
    & (forall j : Slot do
         j >= i | queue[j].beats = beats_needed(queue[j].kind)
       end
       | (FAULT = F_READS_BYPASS_WRITES
          & queue[i].kind = ENTRY_READ
          & !recv_half
          & forall j : Slot do
              j >= i | queue[j].kind = ENTRY_WRITE
            end))
  ==>
  var kind : EntryKind;
  var beat : 0..1;
  begin
    kind := queue[i].kind;
    beat := queue[i].beats;
    queue[i].beats := queue[i].beats + 1;

    if kind = ENTRY_READ then
      if recv_half then
        error "entry read while a write entry is half received";
      end;
      start_op(OP_READ, queue[i].pair, 0);
    elsif beat = 0 then
      if recv_half then
        error "write beat 0 while a write entry is half received";
      end;
      recv_half := true;
      recv_pair := queue[i].pair;
      recv_value := queue[i].value;
    else
      if !recv_half then
        error "write beat 1 without beat 0";
      end;
      if recv_pair != queue[i].pair | recv_value != queue[i].value then
        error "write beats of two entries joined";
      end;
      recv_half := false;
      undefine recv_pair;
      undefine recv_value;
      start_op(OP_WRITE, queue[i].pair, queue[i].value);
    end;
  end;
end;

-- Bank

rule "bank serves a write"
  op = OP_WRITE
  & op_phase = PHASE_LOOKUP
  & rsp_count < RSP_DEPTH
  & (!(line.valid & line.dirty & line.pair != op_pair) | wb_count < WB_DEPTH)
==>
begin
  if line.valid & line.dirty & line.pair != op_pair then
    push_victim();
  end;
  store_line(op_pair, op_value, true);
  latest[op_pair] := op_value;
  if !op_dropped then
    send_rsp(RSP_ACK, 0, false);
  end;
  end_op();
end;

rule "bank serves an entry read"
  op = OP_READ
  & op_phase = PHASE_LOOKUP
  & rsp_count = 0
  & (!(line.valid & line.dirty & line.pair != op_pair) | wb_count < WB_DEPTH)
==>
begin
  if line.valid & line.pair = op_pair then
    if !op_dropped then
      send_rsp(RSP_DATA0, line.value, false);
      send_rsp(RSP_DATA1, line.value, false);
    end;
    end_op();
  else
    if line.valid & line.dirty then
      push_victim();
      line.dirty := false;
    end;
    op_phase := PHASE_FETCH;
  end;
end;

ruleset e : boolean do
  rule "fetcher issues a fetch"
    op = OP_READ
    & op_phase = PHASE_FETCH
    & !sched_busy
    & (!wb_holds(op_pair) | FAULT = F_FETCH_PASSES_WRITEBACK)
  ==>
  begin
    assert !wb_holds(op_pair) "fetch passes a writeback of its page pair";
    sched_busy := true;
    sched_pair := op_pair;
    sched_value := mem[op_pair];
    sched_error := e;
    op_phase := PHASE_FILL;
  end;
end;

rule "scheduler answers the fetch"
  sched_busy
  & rsp_count = 0
==>
begin
  if !(op = OP_READ & op_phase = PHASE_FILL) then
    error "fetch response that the bank does not expect";
  end;
  if sched_pair != op_pair then
    error "fill labelled with another pair";
  end;

  if !sched_error then
    store_line(op_pair, sched_value, false);
    if !op_dropped then
      send_rsp(RSP_DATA0, sched_value, false);
      send_rsp(RSP_DATA1, sched_value, false);
    end;
  else
    if FAULT = F_FILL_ON_ERROR then
      store_line(op_pair, JUNK, false);
    end;
    if !op_dropped then
      send_rsp(RSP_DATA0, 0, true);
      send_rsp(RSP_DATA1, 0, true);
    end;
  end;

  sched_busy := false;
  undefine sched_pair;
  undefine sched_value;
  undefine sched_error;
  end_op();
end;

rule "writeback issued to the scheduler"
  wb_count > 0
==>
begin
  mem[wb[0].pair] := wb[0].value;
  for j : 0..WB_DEPTH - 2 do
    if j + 1 < wb_count then
      wb[j] := wb[j + 1];
    end;
  end;
  wb_count := wb_count - 1;
  undefine wb[wb_count];
end;

rule "flush starts"
  !flush_active
==>
begin
  flush_active := true;
end;

rule "flush step between requests"
  flush_active
  & op = OP_NONE
  & (!(line.valid & line.dirty) | wb_count < WB_DEPTH)
==>
begin
  if line.valid & line.dirty then
    push_victim();
    line.dirty := false;
  end;
  flush_active := false;
end;

-- Responses, bank to partition

rule "partition takes a response"
  rsp_count > 0
  & !dfi_reset
==>
var m : Rsp;
var target : Count;
var r : ReadSlot;
begin
  m := rsp_chan[0];
  pop_rsp();

  -- Find the entry it answers
  target := queue_count;
  for i : Slot do
    if i < queue_count & target = queue_count then
      if queue[i].beats = beats_needed(queue[i].kind) then
        if FAULT != F_READS_BYPASS_WRITES
           | (m.kind = RSP_ACK) = (queue[i].kind = ENTRY_WRITE) then
          target := i;
        end;
      end;
    end;
  end;
  if target = queue_count then
    error "response with no request waiting for it";
  end;
  if target != 0 & FAULT != F_READS_BYPASS_WRITES then
    error "response out of order";
  end;

  if m.kind = RSP_ACK then
    if queue[target].kind != ENTRY_WRITE then
      error "acknowledgement where entry data was expected";
    end;
    remove_entry(target);
  elsif m.kind = RSP_DATA0 then
    if queue[target].kind != ENTRY_READ | queue[target].halves != 0 then
      error "entry beat 0 that the partition does not expect";
    end;
    queue[target].halves := 1;
    queue[target].first := m.value;
    queue[target].first_error := m.failed;
  else
    if queue[target].kind != ENTRY_READ | queue[target].halves != 1 then
      error "entry beat 1 that the partition does not expect";
    end;
    if queue[target].first_error != m.failed | (!m.failed & queue[target].first != m.value) then
      error "entry beats of two responses joined";
    end;
    r := queue[target].slot;
    if !m.failed & !reads[r].excused & m.value != reads[r].value then
      error "correction read returned symbols other than those of the data read";
    end;
    remove_entry(target);
    undefine reads[r];
    reads[r].state := READ_IDLE;
  end;
end;

rule "partition in reset drops a response"
  rsp_count > 0
  & dfi_reset
==>
begin
  pop_rsp();
end;

-- clk_dfi reset of the partition

rule "clk_dfi reset starts"
  !calm
  & !dfi_reset
==>
begin
  for i : Slot do
    if i < queue_count then
      if queue[i].kind = ENTRY_WRITE then
        rewrite[queue[i].pair].pending := true;
        rewrite[queue[i].pair].value := queue[i].value;
      end;
    end;
  end;
  for i : Slot do
    undefine queue[i];
  end;
  queue_count := 0;
  for r : ReadSlot do
    undefine reads[r];
    reads[r].state := READ_IDLE;
  end;
  dfi_reset := true;
  bank_saw_reset := false;
end;

rule "bank sees cs_reset"
  dfi_reset
  & !bank_saw_reset
  & FAULT != F_KEEP_OWED_ON_CS_RESET
==>
begin
  recv_half := false;
  undefine recv_pair;
  undefine recv_value;
  if op != OP_NONE then
    op_dropped := true;
  end;
  bank_saw_reset := true;
end;

-- The hold of 16 clk_dfi cycles outlasts one clk_par cycle of response wires
rule "clk_dfi reset and hold end"
  dfi_reset
  & (bank_saw_reset | FAULT = F_KEEP_OWED_ON_CS_RESET)
  & rsp_count = 0
==>
begin
  dfi_reset := false;
  bank_saw_reset := false;
end;

ruleset p : Pair do
  rule "controller rewrites an unacknowledged write"
    !calm
    & !dfi_reset
    & rewrite[p].pending
    & writes_queued() < CREDITS
  ==>
  begin
    append_entry(ENTRY_WRITE, p, rewrite[p].value, 0);
    rewrite[p].pending := false;
    undefine rewrite[p].value;
  end;
end;

-- clk_par reset of the top and of the partition's receive side

rule "clk_par reset"
  !calm
==>
var dirty_seen : boolean;
var has_write : boolean;
begin
  -- Flag the loss
  dirty_seen := (line.valid & line.dirty) | (wb_count > 0 & FAULT != F_LOSS_MISSES_BUFFER);
  lost_flag := lost_flag | dirty_seen;

  -- Clear the cache, the writeback buffer and the scheduler's side
  undefine line;
  line.valid := false;
  recv_half := false;
  undefine recv_pair;
  undefine recv_value;
  end_op();
  flush_active := false;
  for j : 0..WB_DEPTH - 1 do
    undefine wb[j];
  end;
  wb_count := 0;
  if FAULT != F_SCHED_KEEPS_FETCH then
    sched_busy := false;
    undefine sched_pair;
    undefine sched_value;
    undefine sched_error;
  end;
  for j : 0..RSP_DEPTH - 1 do
    undefine rsp_chan[j];
  end;
  rsp_count := 0;

  -- Rewind the partition queue
  for i : Slot do
    if i < queue_count then
      queue[i].beats := 0;
      if queue[i].kind = ENTRY_READ then
        queue[i].halves := 0;
        undefine queue[i].first;
        undefine queue[i].first_error;
      end;
    end;
  end;
  if FAULT = F_NO_READ_RESEND then
    for i := QUEUE_DEPTH - 1 to 0 by -1 do
      if i < queue_count then
        if queue[i].kind = ENTRY_READ then
          remove_entry(i);
        end;
      end;
    end;
  end;

  -- Accept a flagged loss, and fail on any other
  for p : Pair do
    if latest[p] != mem[p] & !lost_flag then
      error "stored symbols lost without the sticky flag";
    end;
    latest[p] := mem[p];
    has_write := write_pending(p);
    if !has_write then
      expect[p] := mem[p];
    end;
    for r : ReadSlot do
      if reads[r].state != READ_IDLE then
        if reads[r].pair = p & !has_write & reads[r].value != mem[p] then
          reads[r].excused := true;
        end;
      end;
    end;
  end;
end;

rule "traffic and resets stop"
  !calm
==>
begin
  calm := true;
end;

-- Properties

invariant "ownership: one owner holds the newest symbols, clean copies match it"
  forall p : Pair do
    (line.valid & line.dirty & line.pair = p)
      -> line.value = latest[p]
  end
  & forall p : Pair do
    !(line.valid & line.dirty & line.pair = p)
      -> below_cache(p) = latest[p]
  end
  & forall p : Pair do
    (line.valid & !line.dirty & line.pair = p)
      -> line.value = below_cache(p)
  end;

liveness "every request is eventually answered"
  queue_count = 0
  & !dfi_reset
  & forall r : ReadSlot do reads[r].state = READ_IDLE end;

startstate "power-on"
begin
  for i : Slot do
    undefine queue[i];
  end;
  queue_count := 0;
  for r : ReadSlot do
    undefine reads[r];
    reads[r].state := READ_IDLE;
  end;
  for p : Pair do
    rewrite[p].pending := false;
    undefine rewrite[p].value;
    expect[p] := 0;
    mem[p] := 0;
    latest[p] := 0;
  end;
  dfi_reset := false;
  bank_saw_reset := false;
  calm := false;
  for j : 0..RSP_DEPTH - 1 do
    undefine rsp_chan[j];
  end;
  rsp_count := 0;
  undefine line;
  line.valid := false;
  recv_half := false;
  undefine recv_pair;
  undefine recv_value;
  end_op();
  flush_active := false;
  lost_flag := false;
  for j : 0..WB_DEPTH - 1 do
    undefine wb[j];
  end;
  wb_count := 0;
  sched_busy := false;
  undefine sched_pair;
  undefine sched_value;
  undefine sched_error;
end;

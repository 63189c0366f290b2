-- Parity-cache bank pipeline, cycle level

const
  FAULT : 0;

  -- One index, two requests in the partition and a one-entry writeback buffer.
  -- The fetcher, writeback engine and scheduler answer after any delay. Left
  -- out: the clk_par reset and tag clear (see the message model), and the
  -- 16-cycle hold, cut to the three cycles that the bank needs.
  QUEUE_DEPTH : 2;
  WB_DEPTH : 1;
  HOLD : 3;
  JUNK : 2;

  -- Seeded faults, selected by FAULT
  F_FLUSH_SPLIT : 1;
  F_WRITE_WITHOUT_WAIT : 2;
  F_ISSUE_BEFORE_BEAT1 : 3;
  F_READY_OPTIMISTIC : 4;
  F_KEEP_OWED_ON_CS_RESET : 5;
  F_ISSUE_AT_WRITE : 6;
  F_WAIT_THROUGH_CS_RESET : 7;

type
  -- Both pairs share the one modelled index and differ in tag
  Pair : scalarset(2);
  Value : 0..2;

  Data : record
    lo : Value;
    hi : Value;
  end;

  Tag : record
    valid : boolean;
    dirty : boolean;
    pair : Pair;
  end;

  -- The bank keeps no last flag, as each kind has a fixed number of beats.
  -- The model carries it only to check what each beat is taken for.
  Beat : record
    write : boolean;
    pair : Pair;
    data : Value;
    last : boolean;
  end;

  State : enum { ST_IDLE, ST_LOOKUP, ST_VICTIM, ST_FETCH, ST_FILL };
  RspKind : enum { RSP_ACK, RSP_DATA0, RSP_DATA1 };

  Rsp : record
    valid : boolean;
    kind : RspKind;
    value : Value;
    failed : boolean;
  end;

  Entry : record
    write : boolean;
    pair : Pair;
    value : Value;
    beats : 0..2;
    halves : 0..1;
  end;

  WbEntry : record
    pair : Pair;
    data : Data;
  end;

  FetchState : enum { FETCH_IDLE, FETCH_HELD, FETCH_ISSUED };

var
  -- bank registers
  cs_reset_q : boolean;
  fifo : array [0..1] of Beat;
  fifo_count : 0..2;
  fifo_rd : 0..1;
  ready : boolean;
  r_write : boolean;
  r_pair : Pair;
  r_lo : Value;
  r_hi : Value;
  state : State;
  op_flush : boolean;
  dropped : boolean;
  replay : boolean;
  beat1_pending : boolean;
  error_beat : boolean;
  flush_walking : boolean;
  flush_turn : boolean;
  dirty_count : 0..1;
  rsp : Rsp;

  -- macros and their read registers
  tag_mem : Tag;
  data_mem : Data;
  tag_q : Tag;
  data_q : Data;

  -- second flush path, present only with F_FLUSH_SPLIT
  split_pending : boolean;
  split_pair : Pair;
  split_data : Data;

  -- partition and controller
  queue : array [0..QUEUE_DEPTH - 1] of Entry;
  queue_count : 0..QUEUE_DEPTH;
  expect : array [Pair] of Value;
  must_rewrite : array [Pair] of boolean;
  in_reset : boolean;
  hold : 0..HOLD;
  flush_start : boolean;
  calm : boolean;

  -- writeback buffer, fetcher and scheduler
  victim_ready : boolean;
  wb : array [0..WB_DEPTH - 1] of WbEntry;
  wb_count : 0..WB_DEPTH;
  fetch_ready : boolean;
  fetch_state : FetchState;
  fetch_pair : Pair;
  fetch_data : Data;
  fill_valid : boolean;
  fill_error : boolean;
  fill_data : Data;
  mem : array [Pair] of Data;

  -- newest symbols written into the data macro for each pair
  latest : array [Pair] of Value;

-- Helpers

function beats_needed(write : boolean) : 0..2;
begin
  if write then
    return 2;
  end;
  return 1;
end;

function read_queued(p : Pair) : boolean;
begin
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if !queue[i].write & queue[i].pair = p then
        return true;
      end;
    end;
  end;
  return false;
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

-- Whether the owner below the cache holds these symbols
function below_is(p : Pair; lo : Value; hi : Value) : boolean;
var result : boolean;
begin
  result := mem[p].lo = lo & mem[p].hi = hi;
  for j : 0..WB_DEPTH - 1 do
    if j < wb_count then
      if wb[j].pair = p then
        result := wb[j].data.lo = lo & wb[j].data.hi = hi;
      end;
    end;
  end;
  return result;
end;

function same(d : Data; v : Value) : boolean;
begin
  return d.lo = v & d.hi = v;
end;

procedure remove_head();
begin
  for i : 0..QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure push_wb(p : Pair; d : Data);
begin
  assert wb_count < WB_DEPTH "writeback buffer overflow";
  wb[wb_count].pair := p;
  wb[wb_count].data := d;
  wb_count := wb_count + 1;
end;

-- The partition checks one response register value
procedure take_response(kind : RspKind; v : Value; failed : boolean);
begin
  if queue_count = 0 then
    error "response with no request waiting for it";
  end;
  if queue[0].beats != beats_needed(queue[0].write) then
    error "response before its request was sent";
  end;
  if kind = RSP_ACK then
    if !queue[0].write then
      error "acknowledgement where entry data was expected";
    end;
    remove_head();
  elsif kind = RSP_DATA0 then
    if queue[0].write | queue[0].halves != 0 then
      error "entry beat 0 that the partition does not expect";
    end;
    if !failed & v != queue[0].value then
      error "entry beat 0 carries other symbols than the newest";
    end;
    queue[0].halves := 1;
  else
    if queue[0].write | queue[0].halves != 1 then
      error "entry beat 1 that the partition does not expect";
    end;
    if !failed & v != queue[0].value then
      error "entry beat 1 carries other symbols than the newest";
    end;
    remove_head();
  end;
end;

-- One clk_par edge, at which the partition may hold back its next beat

ruleset pause : boolean do
  rule "clk_par edge"
    true
  ==>
  var present : boolean;
  var present_index : 0..QUEUE_DEPTH - 1;
  var beat : Beat;
  var push : boolean;
  var head_valid : boolean;
  var head : Beat;
  var hit : boolean;
  var old_dirty : boolean;
  var victim_dirty : boolean;
  var next_state : State;
  var tag_we : boolean;
  var tag_wd : Tag;
  var data_we : boolean;
  var data_wd : Data;
  var macro_rd : boolean;
  var rd_index_pair : boolean;
  var rsp_next : Rsp;
  var write_done : boolean;
  var step_done : boolean;
  var vic_push : boolean;
  var vic_pair : Pair;
  var vic_data : Data;
  var fetch_go : boolean;
  var can_issue : boolean;
  var req_avail : boolean;
  var issue_req : boolean;
  var issue_flush : boolean;
  var issue_replay : boolean;
  var take_second : boolean;
  var pop : boolean;
  var next_replay : boolean;
  var next_beat1 : boolean;
  var next_error_beat : boolean;
  var next_dropped : boolean;
  var room : boolean;
  var owe : boolean;
  var split_write : boolean;
  begin
    -- Partition samples the response register
    if rsp.valid & !in_reset then
      take_response(rsp.kind, rsp.value, rsp.failed);
    end;

    -- Partition presents its next beat, in queue order
    present := false;
    if !in_reset & !pause then
      for i : 0..QUEUE_DEPTH - 1 do
        if !present & i < queue_count then
          if queue[i].beats < beats_needed(queue[i].write) then
            present := true;
            present_index := i;
            beat.write := queue[i].write;
            beat.pair := queue[i].pair;
            beat.data := queue[i].value;
            beat.last := queue[i].beats + 1 = beats_needed(queue[i].write);
          end;
        end;
      end;
    end;
    push := present & ready;

    -- Defaults
    head_valid := fifo_count > 0;
    if head_valid then
      head := fifo[fifo_rd];
    end;
    next_state := state;
    tag_we := false;
    data_we := false;
    macro_rd := false;
    undefine rsp_next;
    rsp_next.valid := false;
    write_done := false;
    step_done := false;
    vic_push := false;
    fetch_go := false;
    issue_req := false;
    issue_flush := false;
    issue_replay := false;
    next_replay := replay;
    next_beat1 := false;
    next_error_beat := false;
    next_dropped := dropped;
    take_second := false;
    split_write := false;
    owe := !dropped & !(cs_reset_q & FAULT != F_KEEP_OWED_ON_CS_RESET);

    -- Send the owed second entry beat
    if beat1_pending & owe then
      rsp_next.valid := true;
      rsp_next.kind := RSP_DATA1;
      if error_beat then
        rsp_next.value := 0;
        rsp_next.failed := true;
      else
        rsp_next.value := data_q.hi;
        rsp_next.failed := false;
      end;
    end;

    -- Compare and decide
    if state = ST_LOOKUP | state = ST_VICTIM then
      old_dirty := tag_q.valid & tag_q.dirty;
      hit := false;
      if !op_flush & tag_q.valid then
        hit := tag_q.pair = r_pair;
      end;
      victim_dirty := old_dirty & (op_flush | !hit);
    end;

    if state = ST_LOOKUP then
      if op_flush then
        if old_dirty & FAULT = F_FLUSH_SPLIT then
          split_pending := true;
          split_pair := tag_q.pair;
          split_data := data_q;
          step_done := true;
          next_state := ST_IDLE;
        elsif old_dirty then
          next_state := ST_VICTIM;
        else
          step_done := true;
          next_state := ST_IDLE;
        end;
      elsif r_write then
        -- Wait for the second beat, or drop the half entry on cs_reset
        if (head_valid | FAULT = F_WRITE_WITHOUT_WAIT) & !cs_reset_q then
          take_second := head_valid;
          if victim_dirty then
            next_state := ST_VICTIM;
          else
            tag_we := true;
            tag_wd.valid := true;
            tag_wd.dirty := true;
            tag_wd.pair := r_pair;
            data_we := true;
            data_wd.lo := r_lo;
            if head_valid then
              data_wd.hi := head.data;
            else
              data_wd.hi := JUNK;
            end;
            write_done := true;
            if !old_dirty then
              dirty_count := dirty_count + 1;
            end;
            next_state := ST_IDLE;
          end;
        elsif cs_reset_q & FAULT != F_WAIT_THROUGH_CS_RESET then
          next_state := ST_IDLE;
        end;
      else
        if hit then
          if owe then
            assert !rsp_next.valid "two responses in one cycle";
            rsp_next.valid := true;
            rsp_next.kind := RSP_DATA0;
            rsp_next.value := data_q.lo;
            rsp_next.failed := false;
            next_beat1 := true;
          end;
          next_state := ST_IDLE;
        elsif victim_dirty then
          next_state := ST_VICTIM;
        else
          next_state := ST_FETCH;
        end;
      end;
    elsif state = ST_VICTIM then
      if victim_ready then
        vic_push := true;
        vic_pair := tag_q.pair;
        vic_data := data_q;
        tag_we := true;
        if op_flush | !r_write then
          tag_wd.valid := true;
          tag_wd.dirty := false;
          tag_wd.pair := tag_q.pair;
          dirty_count := dirty_count - 1;
          if op_flush then
            step_done := true;
            next_state := ST_IDLE;
          else
            next_state := ST_FETCH;
          end;
        else
          tag_wd.valid := true;
          tag_wd.dirty := true;
          tag_wd.pair := r_pair;
          data_we := true;
          data_wd.lo := r_lo;
          data_wd.hi := r_hi;
          write_done := true;
          next_state := ST_IDLE;
        end;
      end;
    elsif state = ST_FETCH then
      if fetch_ready then
        fetch_go := true;
        next_state := ST_FILL;
      end;
    elsif state = ST_FILL then
      if fill_valid then
        if !fill_error then
          tag_we := true;
          tag_wd.valid := true;
          tag_wd.dirty := false;
          tag_wd.pair := r_pair;
          data_we := true;
          data_wd := fill_data;
          next_replay := owe;
        elsif owe then
          rsp_next.valid := true;
          rsp_next.kind := RSP_DATA0;
          rsp_next.value := 0;
          rsp_next.failed := true;
          next_beat1 := true;
          next_error_beat := true;
        end;
        next_state := ST_IDLE;
      end;
    end;

    -- The write acknowledgement leaves with the data macro write
    if write_done & owe then
      assert !rsp_next.valid "two responses in one cycle";
      rsp_next.valid := true;
      rsp_next.kind := RSP_ACK;
      rsp_next.value := 0;
      rsp_next.failed := false;
    end;

    -- Complete the split flush write, present only with F_FLUSH_SPLIT
    if split_pending & victim_ready & state = ST_IDLE then
      split_write := true;
      vic_push := true;
      vic_pair := split_pair;
      vic_data := split_data;
      tag_we := true;
      tag_wd.valid := true;
      tag_wd.dirty := false;
      tag_wd.pair := split_pair;
      if tag_mem.valid & tag_mem.dirty then
        dirty_count := dirty_count - 1;
      end;
      split_pending := false;
      undefine split_pair;
      undefine split_data;
    end;

    -- Issue the next operation of the stream
    can_issue := state = ST_IDLE & !split_write;
    if FAULT = F_ISSUE_BEFORE_BEAT1 & state = ST_LOOKUP & next_beat1 & !next_error_beat then
      can_issue := true;
    end;
    if FAULT = F_ISSUE_AT_WRITE & write_done & state = ST_LOOKUP then
      can_issue := true;
    end;
    if can_issue then
      req_avail := head_valid & !cs_reset_q;
      if replay then
        issue_replay := true;
        next_replay := false;
      elsif flush_walking & (!req_avail | flush_turn) then
        issue_flush := true;
      elsif req_avail then
        issue_req := true;
      end;
    end;
    if issue_replay | issue_flush | issue_req then
      macro_rd := true;
      next_state := ST_LOOKUP;
    end;
    assert !(macro_rd & (tag_we | data_we)) "two accesses to a macro in one cycle";

    -- Take the head at each issue and at a write's second beat
    pop := issue_req | take_second;

    -- Offer the next beat slot only if two beats can still land
    if FAULT = F_READY_OPTIMISTIC then
      room := fifo_count - (pop ? 1 : 0) <= 1;
    else
      room := fifo_count + (ready ? 1 : 0) - (pop ? 1 : 0) <= 1;
    end;

    -- Macro writes and reads
    if tag_we then
      tag_mem := tag_wd;
    end;
    if data_we then
      data_mem := data_wd;
      if write_done then
        latest[r_pair] := data_wd.lo;
        if data_wd.lo != data_wd.hi then
          error "entry halves of two writes stored together";
        end;
      end;
    end;
    if macro_rd then
      tag_q := tag_mem;
      data_q := data_mem;
    end;

    -- Writeback buffer and fetcher
    if vic_push then
      push_wb(vic_pair, vic_data);
      victim_ready := false;
    end;
    if fetch_go then
      fetch_state := FETCH_HELD;
      fetch_pair := r_pair;
      fetch_ready := false;
    end;
    if fill_valid then
      if state != ST_FILL then
        error "fill that the bank does not expect";
      end;
      fill_valid := false;
      undefine fill_error;
      undefine fill_data;
    end;

    -- Request register
    if issue_req then
      if head.write & head.last then
        error "write beat 1 taken as a new request";
      end;
      r_write := head.write;
      r_pair := head.pair;
      r_lo := head.data;
      if !head.write then
        undefine r_lo;
      end;
    end;
    if take_second then
      if !head.write | !head.last | head.pair != r_pair then
        error "beat of another request taken as the second half of a write";
      end;
      r_hi := head.data;
    end;
    if issue_req | issue_replay then
      op_flush := false;
      flush_turn := true;
    end;
    if issue_flush then
      op_flush := true;
      flush_turn := false;
    end;

    -- Beat queue
    if pop then
      fifo_rd := (fifo_rd + 1) % 2;
      fifo_count := fifo_count - 1;
    end;
    if push then
      if fifo_count = 2 then
        error "request beat lost: queue full";
      end;
      fifo[(fifo_rd + fifo_count) % 2] := beat;
      fifo_count := fifo_count + 1;
      queue[present_index].beats := queue[present_index].beats + 1;
    end;

    -- Flush walk over the one modelled index
    if step_done then
      flush_walking := false;
    end;
    if flush_start & !flush_walking then
      flush_walking := true;
      flush_turn := true;
      flush_start := false;
    end;

    -- Drop the queued beats and all owed responses on cs_reset
    state := next_state;
    replay := next_replay;
    beat1_pending := next_beat1;
    error_beat := next_error_beat;
    if cs_reset_q & FAULT != F_KEEP_OWED_ON_CS_RESET then
      for j : 0..1 do
        undefine fifo[j];
      end;
      fifo_count := 0;
      fifo_rd := 0;
      if state != ST_IDLE | replay then
        next_dropped := true;
      end;
      replay := false;
      if beat1_pending then
        beat1_pending := false;
        error_beat := false;
      end;
    end;
    if state = ST_IDLE & !replay then
      next_dropped := false;
    end;
    dropped := next_dropped;

    -- cs_req_ready register
    ready := room & !cs_reset_q & !dropped;

    rsp := rsp_next;
    cs_reset_q := in_reset;
    if in_reset & hold < HOLD then
      hold := hold + 1;
    end;

    -- Undefine what no later cycle reads
    if state = ST_IDLE & !replay & !beat1_pending then
      undefine r_write;
      undefine r_pair;
      undefine r_lo;
      undefine r_hi;
      undefine op_flush;
    end;
    if state = ST_FETCH | state = ST_FILL then
      undefine op_flush;
    end;
    if !(state = ST_LOOKUP | state = ST_VICTIM) then
      if !(beat1_pending & !error_beat) then
        undefine data_q;
      end;
      undefine tag_q;
    end;
    if fifo_count = 0 then
      for j : 0..1 do
        undefine fifo[j];
      end;
      fifo_rd := 0;
    elsif fifo_count = 1 then
      undefine fifo[(fifo_rd + 1) % 2];
    end;
    if !rsp.valid then
      undefine rsp;
      rsp.valid := false;
    end;
  end;
end;

-- Partition and controller

ruleset p : Pair; v : 0..1 do
  rule "partition creates a write entry"
    !calm
    & !in_reset
    & queue_count < QUEUE_DEPTH
    & !read_queued(p)
  ==>
  begin
    queue[queue_count].write := true;
    queue[queue_count].pair := p;
    queue[queue_count].value := v;
    queue[queue_count].beats := 0;
    queue_count := queue_count + 1;
    expect[p] := v;
    must_rewrite[p] := false;
  end;
end;

ruleset p : Pair do
  rule "partition creates an entry read"
    !calm
    & !in_reset
    & queue_count < QUEUE_DEPTH
    & !must_rewrite[p]
  ==>
  begin
    queue[queue_count].write := false;
    queue[queue_count].pair := p;
    queue[queue_count].value := expect[p];
    queue[queue_count].beats := 0;
    queue[queue_count].halves := 0;
    queue_count := queue_count + 1;
  end;
end;

rule "flush requested"
  !calm
  & !flush_walking
  & !flush_start
==>
begin
  flush_start := true;
end;

rule "partition enters clk_dfi reset"
  !calm
  & !in_reset
==>
begin
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].write then
        must_rewrite[queue[i].pair] := true;
      end;
    end;
    undefine queue[i];
  end;
  queue_count := 0;
  in_reset := true;
  hold := 0;
end;

rule "partition leaves reset after the hold"
  in_reset
  & hold = HOLD
==>
begin
  in_reset := false;
  hold := 0;
end;

-- Writeback buffer, fetcher and scheduler

rule "writeback buffer offers room"
  (state = ST_VICTIM | split_pending)
  & wb_count < WB_DEPTH
  & !victim_ready
==>
begin
  victim_ready := true;
end;

rule "writeback issued to the scheduler"
  wb_count > 0
==>
begin
  mem[wb[0].pair] := wb[0].data;
  for j : 0..WB_DEPTH - 1 do
    if j + 1 < wb_count then
      wb[j] := wb[j + 1];
    end;
  end;
  wb_count := wb_count - 1;
  undefine wb[wb_count];
end;

rule "fetcher takes the fetch"
  state = ST_FETCH
  & fetch_state = FETCH_IDLE
  & !fetch_ready
==>
begin
  fetch_ready := true;
end;

rule "fetch issued to the scheduler"
  fetch_state = FETCH_HELD
  & !wb_holds(fetch_pair)
==>
begin
  fetch_data := mem[fetch_pair];
  fetch_state := FETCH_ISSUED;
end;

ruleset e : boolean do
  rule "scheduler answers the fetch"
    fetch_state = FETCH_ISSUED
    & !fill_valid
  ==>
  begin
    fill_valid := true;
    fill_error := e;
    if e then
      fill_data.lo := JUNK;
      fill_data.hi := JUNK;
    else
      fill_data := fetch_data;
    end;
    fetch_state := FETCH_IDLE;
    undefine fetch_pair;
    undefine fetch_data;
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
    (tag_mem.valid & tag_mem.dirty & tag_mem.pair = p)
      -> same(data_mem, latest[p])
  end
  & forall p : Pair do
    (!(tag_mem.valid & tag_mem.dirty & tag_mem.pair = p) & !(split_pending & split_pair = p))
      -> below_is(p, latest[p], latest[p])
  end
  & forall p : Pair do
    (tag_mem.valid & !tag_mem.dirty & tag_mem.pair = p & !(split_pending & split_pair = p))
      -> below_is(p, data_mem.lo, data_mem.hi)
  end;

invariant "dirty count follows the tag words"
  dirty_count = (tag_mem.valid & tag_mem.dirty ? 1 : 0);

liveness "every request is eventually answered"
  queue_count = 0
  & !in_reset;

startstate "after the tag clear"
begin
  cs_reset_q := false;
  for j : 0..1 do
    undefine fifo[j];
  end;
  fifo_count := 0;
  fifo_rd := 0;
  ready := true;
  undefine r_write;
  undefine r_pair;
  undefine r_lo;
  undefine r_hi;
  state := ST_IDLE;
  undefine op_flush;
  dropped := false;
  replay := false;
  beat1_pending := false;
  error_beat := false;
  flush_walking := false;
  flush_turn := false;
  dirty_count := 0;
  undefine rsp;
  rsp.valid := false;
  undefine tag_mem;
  tag_mem.valid := false;
  tag_mem.dirty := false;
  undefine data_mem;
  undefine tag_q;
  undefine data_q;
  split_pending := false;
  undefine split_pair;
  undefine split_data;
  for i : 0..QUEUE_DEPTH - 1 do
    undefine queue[i];
  end;
  queue_count := 0;
  for p : Pair do
    expect[p] := 0;
    must_rewrite[p] := false;
    mem[p].lo := 0;
    mem[p].hi := 0;
    latest[p] := 0;
  end;
  in_reset := false;
  hold := 0;
  flush_start := false;
  calm := false;
  victim_ready := false;
  for j : 0..WB_DEPTH - 1 do
    undefine wb[j];
  end;
  wb_count := 0;
  fetch_ready := false;
  fetch_state := FETCH_IDLE;
  undefine fetch_pair;
  undefine fetch_data;
  fill_valid := false;
  undefine fill_error;
  undefine fill_data;
end;

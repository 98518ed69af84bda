-- SIZES
-- One run commits sequence numbers 0 to NSEQ - 1 and then idles, so the ring
-- has one slot per sequence number. Versions stand for counter values: a
-- counter that has seen v events holds version v.

const
  NSEQ: 4;                      -- updates in one run
  NKEYS: 2;                     -- counters of the bucket, indices 0 and 2, both in bank 0
  QDEPTH: 2;                    -- bucket queue entries (8)
  FWD_DEPTH: 2;                 -- forwarding window entries (8)
  OLDEST_RULE: true;            -- a match on the oldest entry is not a hit while C2 writes
  READ_RUN: 4;                  -- reads in a row to one bank before the rdq_ready gap
  NCOUNTER: 1;                  -- AXI counter operations in one run
  MAXVER: NSEQ + NCOUNTER;
  UNKNOWN: MAXVER + 1;          -- word read on the edge of its own write

type
  Seq: 0..NSEQ-1;
  Bound: 0..NSEQ;
  Key: 0..NKEYS-1;
  Val: 0..UNKNOWN;
  Pos: 1..FWD_DEPTH;
  Kind: enum { COMMIT, CNT_WRITE, CNT_READ };
  Source: enum { FROM_RESULT, FROM_WINDOW, FROM_SRAM, FROM_NONE };
  Where: enum { UNPOSTED, IN_QUEUE, IN_RING, IN_PIPE, DONE };

  Op: record
    valid: boolean;
    kind: Kind;
    key: Key;
    seq: Seq;                   -- commits only
  end;

  Stage1: record
    op: Op;
    waited: 0..READ_RUN;
  end;

  Stage2: record
    op: Op;
    source: Source;
    position: 1..FWD_DEPTH+1;   -- window position after the edge that entered C2
    sram: Val;
  end;

  Entry: record
    valid: boolean;
    key: Key;
    value: Val;
  end;

var
  -- ENVIRONMENT AND GHOST STATE
  key_of: array[Seq] of Key;
  where: array[Seq] of Where;
  events: array[Key] of Val;            -- events of the key that left C2
  commit_version: array[Key] of Val;    -- version after the key's last commit
  last_seq: array[Key] of -1..NSEQ-1;
  counters_left: 0..NCOUNTER;
  read_run: 0..READ_RUN;

  -- PARTITION INPUT REGISTER
  horizon_in: Bound;

  -- QUEUE AND RING
  queue: array[0..QDEPTH-1] of Seq;
  queue_count: 0..QDEPTH;
  bucket_horizon: Bound;
  ring_valid: array[Seq] of boolean;
  pointer: Bound;

  -- COMMIT PIPELINE
  counter_op: Op;                       -- waiting for a free C1
  c1: Stage1;
  c2: Stage2;
  result: Entry;
  c3_write: boolean;                    -- result register is written to SRAM on the next edge
  window: array[Pos] of Entry;
  sram: array[Key] of Val;


-- HELPERS

function Writing(op: Op): boolean;
begin
  return op.valid & (op.kind = COMMIT | op.kind = CNT_WRITE);
end;

procedure ClearOp(var op: Op);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.key;
  undefine op.seq;
end;

procedure ClearStage1(var s: Stage1);
begin
  ClearOp(s.op);
  s.waited := 0;
end;

procedure ClearStage2(var s: Stage2);
begin
  ClearOp(s.op);
  undefine s.source;
  undefine s.position;
  undefine s.sram;
end;

procedure ClearEntry(var e: Entry);
begin
  e.valid := false;
  undefine e.key;
  undefine e.value;
end;

function Min(a: Bound; b: Bound): Bound;
begin
  if a < b then return a; else return b; endif;
end;

-- Sequence number of the writing commit in C2, else of the commit in C1, else P
function ReportedPointer(): Bound;
begin
  if c2.op.valid then
    if c2.op.kind = COMMIT then return c2.op.seq; endif;
  endif;
  if c1.op.valid then
    if c1.op.kind = COMMIT then return c1.op.seq; endif;
  endif;
  return pointer;
end;


-- ONE CLOCK EDGE
-- read_key names the read whose bank address is at the SRAM in this cycle
-- (cycle 4 of the read path). Its window merge in cycle 5 sees the window
-- after this edge, so it is checked at the end.

procedure Clock(post0: Bound; post1: Bound; horizon: Bound; read_key: 0..NKEYS);
var
  write_now: boolean;
  write_key: Key;
  operand: Val;
  next_value: Val;
  pushed: boolean;
  reading: boolean;
  read_need: Val;
  read_word: Val;
  read_value: Val;
  hit: 0..FWD_DEPTH;
  source: Source;
  position: 1..FWD_DEPTH+1;
  word: Val;
  stall: boolean;
  c1_free: boolean;
  first: Bound;
  next_c1: Stage1;
  next_c2: Stage2;
  next_pointer: Bound;
  h: Bound;
begin
  -- SRAM WRITE OF THIS EDGE (C3)
  write_now := c3_write;
  if write_now then write_key := result.key; endif;

  -- READ ADDRESS, CYCLE 4
  reading := read_key < NKEYS;
  if reading then
    read_need := commit_version[read_key];
    if write_now & write_key = read_key then
      read_word := UNKNOWN;
    else
      read_word := sram[read_key];
    endif;
  endif;

  -- C2: BYPASS SELECT, ALU, RESULT SELECT
  pushed := false;
  if c2.op.valid then
    switch c2.source
    case FROM_RESULT:
      operand := result.value;
      assert result.valid & result.key = c2.op.key "bypass from a result of another key";
    case FROM_WINDOW:
      -- A position past the window is an entry shifted out on the flag edge.
      if c2.position <= FWD_DEPTH then
        operand := window[c2.position].value;
        assert window[c2.position].valid & window[c2.position].key = c2.op.key "bypass from a window entry of another key";
      else
        operand := UNKNOWN;
      endif;
    case FROM_SRAM:
      operand := c2.sram;
    case FROM_NONE:
      operand := 0;
    endswitch;

    if c2.op.kind != CNT_WRITE then
      assert operand != UNKNOWN "operand is an unknown word";
      assert operand = events[c2.op.key] "operation does not see the latest value of its key";
    endif;

    if c2.op.kind = COMMIT then
      assert last_seq[c2.op.key] < c2.op.seq "key committed out of sequence order";
      last_seq[c2.op.key] := c2.op.seq;
      where[c2.op.seq] := DONE;
    endif;

    if Writing(c2.op) then
      next_value := events[c2.op.key] + 1;
      events[c2.op.key] := next_value;
      if c2.op.kind = COMMIT then commit_version[c2.op.key] := next_value; endif;
      pushed := true;
    endif;
  endif;

  -- C1: MATCH FLAGS AND STATE READ
  ClearStage1(next_c1);
  ClearStage2(next_c2);
  stall := false;
  if c1.op.valid then
    source := FROM_SRAM;
    undefine position;
    hit := 0;
    for i: Pos do
      if window[FWD_DEPTH + 1 - i].valid then
        if window[FWD_DEPTH + 1 - i].key = c1.op.key then hit := FWD_DEPTH + 1 - i; endif;
      endif;
    end;
    if hit = FWD_DEPTH & Writing(c2.op) & OLDEST_RULE then hit := 0; endif;
    if Writing(c2.op) & c2.op.key = c1.op.key then
      source := FROM_RESULT;
    elsif hit > 0 then
      source := FROM_WINDOW;
      position := Writing(c2.op) ? hit + 1 : hit;
    elsif c1.op.kind = CNT_WRITE then
      source := FROM_NONE;
    endif;

    if source = FROM_SRAM then
      stall := reading;
      if write_now & write_key = c1.op.key then
        word := UNKNOWN;
      else
        word := sram[c1.op.key];
      endif;
    endif;

    if stall then
      next_c1 := c1;
      assert c1.waited < READ_RUN "operation waits in C1 longer than a read run";
      next_c1.waited := c1.waited + 1;
    else
      next_c2.op := c1.op;
      next_c2.source := source;
      if source = FROM_WINDOW then next_c2.position := position; endif;
      if source = FROM_SRAM then next_c2.sram := word; endif;
    endif;
  endif;
  c1_free := !c1.op.valid | !stall;

  -- C0: POINTER SEARCH BELOW THE BUCKET HORIZON
  next_pointer := pointer;
  if c1_free then
    first := NSEQ;
    for s: Seq do
      if first = NSEQ & s >= pointer & s < bucket_horizon & ring_valid[s] then first := s; endif;
    end;
    if first < NSEQ then
      next_c1.op.valid := true;
      next_c1.op.kind := COMMIT;
      next_c1.op.seq := first;
      next_c1.op.key := key_of[first];
      ring_valid[first] := false;
      where[first] := IN_PIPE;
      next_pointer := first + 1;
    else
      if bucket_horizon > pointer then next_pointer := bucket_horizon; endif;
      if counter_op.valid then
        next_c1.op := counter_op;
        ClearOp(counter_op);
      endif;
    endif;
  endif;
  assert next_pointer >= pointer "pointer moved backwards";
  pointer := next_pointer;

  -- RESULT REGISTER, WINDOW AND SRAM
  if write_now then sram[write_key] := result.value; endif;
  if pushed then
    for i: Pos do
      if i < FWD_DEPTH then window[FWD_DEPTH + 1 - i] := window[FWD_DEPTH - i]; endif;
    end;
    window[1].valid := true;
    window[1].key := c2.op.key;
    window[1].value := next_value;
    result := window[1];
  endif;
  c3_write := pushed;
  c1 := next_c1;
  c2 := next_c2;

  -- READ MERGE, CYCLE 5
  if reading then
    read_value := read_word;
    for i: Pos do
      if window[FWD_DEPTH + 1 - i].valid then
        if window[FWD_DEPTH + 1 - i].key = read_key then read_value := window[FWD_DEPTH + 1 - i].value; endif;
      endif;
    end;
    assert read_value != UNKNOWN "read returns an unknown word";
    assert read_value >= read_need "read misses an update below the reported pointer";
    assert read_value <= events[read_key] "read returns a value that no event made";
    read_run := read_run + 1;
  else
    read_run := 0;
  endif;

  -- QUEUE TO RING
  if queue_count > 0 then
    assert queue[0] >= pointer "pointer passed a waiting update";
    assert !ring_valid[queue[0]] "ring slot already full";
    ring_valid[queue[0]] := true;
    where[queue[0]] := IN_RING;
    for j: 0..QDEPTH-2 do
      if j + 1 < queue_count then queue[j] := queue[j + 1]; else undefine queue[j]; endif;
    end;
    undefine queue[QDEPTH - 1];
    queue_count := queue_count - 1;
  endif;

  -- PARTITION INPUT REGISTER TO QUEUE
  if post0 < NSEQ then
    assert queue_count < QDEPTH "queue overflow";
    queue[queue_count] := post0;
    queue_count := queue_count + 1;
    where[post0] := IN_QUEUE;
  endif;
  if post1 < NSEQ then
    assert queue_count < QDEPTH "queue overflow";
    queue[queue_count] := post1;
    queue_count := queue_count + 1;
    where[post1] := IN_QUEUE;
  endif;

  -- BUCKET HORIZON
  h := horizon;
  for j: 0..QDEPTH-1 do
    if j < queue_count then h := Min(h, queue[j]); endif;
  end;
  bucket_horizon := h;
  horizon_in := horizon;
end;


-- START
-- One start state for every assignment of keys to sequence numbers, after
-- the counter clear.

ruleset k0: Key; k1: Key; k2: Key; k3: Key do
  startstate
  begin
    key_of[0] := k0;
    key_of[1] := k1;
    key_of[2] := k2;
    key_of[3] := k3;
    for s: Seq do where[s] := UNPOSTED; end;
    for k: Key do
      events[k] := 0;
      commit_version[k] := 0;
      last_seq[k] := -1;
      sram[k] := 0;
    end;
    counters_left := NCOUNTER;
    read_run := 0;
    horizon_in := 0;
    undefine queue;
    queue_count := 0;
    bucket_horizon := 0;
    for s: Seq do ring_valid[s] := false; end;
    pointer := 0;
    ClearOp(counter_op);
    ClearStage1(c1);
    ClearStage2(c2);
    ClearEntry(result);
    c3_write := false;
    for i: Pos do ClearEntry(window[i]); end;
  end;
end;


-- CLOCK
-- The partition input register and the horizon that travels with it are
-- folded into the clock rule: post0 and post1 are the updates in that
-- register, horizon its horizon value. Lane 0 takes the lower of two
-- numbers, since the queue treats the lanes alike, and the free queue space
-- stands for the credits.

ruleset post0: Bound; post1: Bound; step: 0..2; read_key: 0..NKEYS do
  rule "clock"
    (post0 = NSEQ | where[post0] = UNPOSTED) &
    (post1 = NSEQ | (where[post1] = UNPOSTED & post0 < post1)) &
    queue_count - (queue_count > 0 ? 1 : 0) + (post0 < NSEQ ? 1 : 0) + (post1 < NSEQ ? 1 : 0) <= QDEPTH &
    horizon_in + step <= NSEQ &
    (forall s: Seq do s < horizon_in + step -> (where[s] != UNPOSTED | s = post0 | s = post1) end) &
    (read_key = NKEYS | read_run < READ_RUN)
  ==>
  begin
    Clock(post0, post1, horizon_in + step, read_key);
  end;
end;

-- An AXI counter command reaches the bucket between two edges.
ruleset counter: 1..2*NKEYS do
  rule "counter command"
    counters_left > 0 & !counter_op.valid
  ==>
  begin
    counter_op.valid := true;
    counter_op.kind := (counter <= NKEYS) ? CNT_WRITE : CNT_READ;
    counter_op.key := (counter - 1) % NKEYS;
    undefine counter_op.seq;
    counters_left := counters_left - 1;
  end;
end;


-- PROPERTIES

invariant "reported pointer runs ahead of a result"
  forall s: Seq do s < ReportedPointer() -> where[s] = DONE end;

invariant "state table misses a result"
  forall k: Key do
    sram[k] = events[k] | (c3_write & result.key = k & result.value = events[k])
  end;

invariant "bucket horizon above a waiting update"
  forall s: Seq do
    (where[s] = UNPOSTED | where[s] = IN_QUEUE) -> s >= bucket_horizon
  end;

liveness "every update commits"
  forall s: Seq do where[s] = DONE end & !c1.op.valid & !c2.op.valid & !counter_op.valid;

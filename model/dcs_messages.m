-- SIZES
-- One run uses sequence numbers 0 to NSEQ - 1. Each bucket holds one key,
-- so a bucket number is also a key.

const
  NSEQ: 3;                      -- sequence numbers in one run
  W: 2;                         -- legal span above ord_committed and ring slots (128)
  CREDITS: 1;                   -- credits per bucket, equal to the queue depth (8)
  NBAD: 1;                      -- updates outside the contract in one run
  CAP: 2 * CREDITS + 1;         -- updates and coalesced horizons in one queue
  REPORT_PIPE: true;            -- the reported pointer holds back for a result not yet in the window

type
  Seq: 0..NSEQ-1;
  Bound: 0..NSEQ;
  Bucket: 0..1;
  Lane: 0..1;
  Slot: 0..W-1;
  Status: enum { UNUSED, SKIPPED, POSTED, VISIBLE };
  MsgKind: enum { UPD, HZN };

  Update: record
    valid: boolean;
    checked: boolean;           -- passed the input check, waits for a credit
    seq: Seq;
    bucket: Bucket;
    opok: boolean;
    legal: boolean;             -- ghost: posted inside the contract
  end;

  Msg: record
    kind: MsgKind;
    seq: Bound;                 -- sequence number or horizon
    legal: boolean;
  end;

  Entry: record
    valid: boolean;
    seq: Seq;
    legal: boolean;
  end;

var
  -- ORDERING UNIT
  status: array[Seq] of Status;
  horizon: Bound;
  bad_left: 0..NBAD;

  -- SPINE
  lane: array[Lane] of Update;          -- input register, then skid buffer
  credits: array[Bucket] of 0..CREDITS;
  sent_horizon: array[Bucket] of Bound;

  -- QUEUES TO THE BUCKETS
  queue: array[Bucket] of array[0..CAP-1] of Msg;
  queue_count: array[Bucket] of 0..CAP;

  -- BUCKETS
  ring: array[Bucket] of array[Slot] of Entry;
  pointer: array[Bucket] of Bound;
  bucket_horizon: array[Bucket] of Bound;
  pipe: array[Bucket] of Entry;         -- committed, result not yet in the window

  -- COMMITTED POINTER
  seen: array[Bucket] of Bound;         -- reported pointers as the spine last sampled them
  committed: Bound;

  -- COUNTERS
  last_seq: array[Bucket] of -1..NSEQ-1;


-- HELPERS

function Min(a: Bound; b: Bound): Bound;
begin
  if a < b then return a; else return b; endif;
end;

procedure ClearUpdate(var u: Update);
begin
  u.valid := false;
  undefine u.checked;
  undefine u.seq;
  undefine u.bucket;
  undefine u.opok;
  undefine u.legal;
end;

procedure ClearEntry(var e: Entry);
begin
  e.valid := false;
  undefine e.seq;
  undefine e.legal;
end;

function Passes(u: Update): boolean;
begin
  return u.opok & u.seq >= committed & u.seq < committed + W;
end;

-- Received horizon and every update in the spine that passes its check
function SpineHorizon(): Bound;
var h: Bound;
begin
  h := horizon;
  for l: Lane do
    if lane[l].valid then
      if lane[l].checked | Passes(lane[l]) then h := Min(h, lane[l].seq); endif;
    endif;
  end;
  return h;
end;

-- Bucket horizon with the queue entries that have not reached the ring
function Effective(b: Bucket): Bound;
var h: Bound;
begin
  h := bucket_horizon[b];
  for j: 0..CAP-1 do
    if j < queue_count[b] then
      if queue[b][j].kind = UPD then h := Min(h, queue[b][j].seq); endif;
    endif;
  end;
  return h;
end;

function Reported(b: Bucket): Bound;
begin
  if pipe[b].valid & REPORT_PIPE then return pipe[b].seq; endif;
  return pointer[b];
end;

procedure Send(b: Bucket; kind: MsgKind; seq: Bound; legal: boolean);
begin
  assert queue_count[b] < CAP "queue to the bucket overflows";
  queue[b][queue_count[b]].kind := kind;
  queue[b][queue_count[b]].seq := seq;
  queue[b][queue_count[b]].legal := legal;
  queue_count[b] := queue_count[b] + 1;
end;

procedure Pop(b: Bucket);
begin
  for j: 0..CAP-2 do
    if j + 1 < queue_count[b] then
      queue[b][j] := queue[b][j + 1];
    else
      undefine queue[b][j];
    endif;
  end;
  undefine queue[b][CAP - 1];
  queue_count[b] := queue_count[b] - 1;
end;


-- ORDERING UNIT
-- A post is legal when its number is unused, not yet promised by the
-- horizon, inside the window of ord_committed and carries a valid opcode.
-- Anything else uses up one of the NBAD posts outside the contract.

ruleset l: Lane; s: Seq; b: Bucket; opok: boolean do
  rule "post"
    !lane[l].valid &
    ((opok & status[s] = UNUSED & s >= horizon & s >= committed & s < committed + W) | bad_left > 0)
  ==>
  begin
    lane[l].valid := true;
    lane[l].checked := false;
    lane[l].seq := s;
    lane[l].bucket := b;
    lane[l].opok := opok;
    lane[l].legal := opok & status[s] = UNUSED & s >= horizon & s >= committed & s < committed + W;
    if lane[l].legal then
      status[s] := POSTED;
    else
      bad_left := bad_left - 1;
    endif;
  end;
end;

-- Moving past an unused number means that no thread uses it.
rule "horizon"
  horizon < NSEQ
==>
begin
  if status[horizon] = UNUSED then status[horizon] := SKIPPED; endif;
  horizon := horizon + 1;
end;


-- SPINE

ruleset l: Lane do
  rule "input check"
    lane[l].valid & !lane[l].checked
  ==>
  begin
    if Passes(lane[l]) then
      lane[l].checked := true;
    else
      assert !lane[l].legal "legal update dropped at the input check";
      ClearUpdate(lane[l]);
    endif;
  end;

  rule "steer"
    lane[l].valid & lane[l].checked & credits[lane[l].bucket] > 0
  ==>
  begin
    credits[lane[l].bucket] := credits[lane[l].bucket] - 1;
    Send(lane[l].bucket, UPD, lane[l].seq, lane[l].legal);
    ClearUpdate(lane[l]);
  end;
end;

-- The horizon value travels in the same queue as the updates. A newer value
-- replaces one that waits at the tail, so the queue stays bounded.
ruleset b: Bucket do
  rule "spine horizon"
    SpineHorizon() != sent_horizon[b]
  ==>
  var h: Bound;
  begin
    h := SpineHorizon();
    sent_horizon[b] := h;
    if queue_count[b] > 0 then
      if queue[b][queue_count[b] - 1].kind = HZN then
        queue[b][queue_count[b] - 1].seq := h;
      else
        Send(b, HZN, h, false);
      endif;
    else
      Send(b, HZN, h, false);
    endif;
  end;
end;


-- BUCKETS

ruleset b: Bucket do
  rule "queue to ring"
    queue_count[b] > 0
  ==>
  var m: Msg; slot: Slot;
  begin
    m := queue[b][0];
    Pop(b);
    if m.kind = HZN then
      bucket_horizon[b] := m.seq;
    else
      assert credits[b] < CREDITS "credit returned with no update outstanding";
      credits[b] := credits[b] + 1;
      slot := m.seq % W;
      if m.seq < pointer[b] | m.seq >= pointer[b] + W then
        assert !m.legal "legal update dropped outside the bucket window";
      elsif ring[b][slot].valid then
        -- Two updates with one number can reach the bucket in either order,
        -- so the copy that reached the ring first stands for both.
        if ring[b][slot].seq = m.seq & m.legal then
          ring[b][slot].legal := true;
        else
          assert !m.legal "legal update dropped on a full ring slot";
        endif;
      else
        ring[b][slot].valid := true;
        ring[b][slot].seq := m.seq;
        ring[b][slot].legal := m.legal;
      endif;
    endif;
  end;

  -- C0: the oldest full slot below the horizon, else jump to the horizon
  rule "pointer search"
    !pipe[b].valid &
    ((exists x: Slot do ring[b][x].valid & ring[b][x].seq < Effective(b) end) |
     Effective(b) > pointer[b])
  ==>
  var first: Bound; slot: Slot;
  begin
    first := NSEQ;
    for s: Seq do
      if first = NSEQ & s >= pointer[b] & s < Effective(b) then
        slot := s % W;
        if ring[b][slot].valid then
          if ring[b][slot].seq = s then first := s; endif;
        endif;
      endif;
    end;
    for x: Slot do
      if ring[b][x].valid then
        assert ring[b][x].seq >= pointer[b] "ring entry below the pointer";
      endif;
    end;
    if first < NSEQ then
      slot := first % W;
      pipe[b] := ring[b][slot];
      ClearEntry(ring[b][slot]);
      pointer[b] := first + 1;
    else
      assert Effective(b) > pointer[b] "pointer moved backwards";
      pointer[b] := Effective(b);
    endif;
  end;

  -- C1 to C2: the result enters the window and is visible to reads
  rule "commit"
    pipe[b].valid
  ==>
  begin
    assert last_seq[b] < pipe[b].seq "key committed out of sequence order";
    assert pipe[b].seq >= committed "read accepted now misses a later commit below ord_committed";
    last_seq[b] := pipe[b].seq;
    if pipe[b].legal then
      assert status[pipe[b].seq] = POSTED "update committed twice";
      status[pipe[b].seq] := VISIBLE;
    endif;
    ClearEntry(pipe[b]);
  end;

  -- The spine samples a bucket's reported pointer some cycles late.
  rule "committed pointer"
    Reported(b) != seen[b]
  ==>
  begin
    assert Reported(b) > seen[b] "reported pointer moved backwards";
    seen[b] := Reported(b);
    committed := Min(seen[0], seen[1]);
  end;
end;


-- START

startstate
begin
  for s: Seq do status[s] := UNUSED; end;
  horizon := 0;
  bad_left := NBAD;
  for l: Lane do ClearUpdate(lane[l]); end;
  for b: Bucket do
    credits[b] := CREDITS;
    sent_horizon[b] := 0;
    undefine queue[b];
    queue_count[b] := 0;
    for x: Slot do ClearEntry(ring[b][x]); end;
    pointer[b] := 0;
    bucket_horizon[b] := 0;
    ClearEntry(pipe[b]);
    seen[b] := 0;
    last_seq[b] := -1;
  end;
  committed := 0;
end;


-- PROPERTIES

invariant "ord_committed passed an update that is not visible"
  forall s: Seq do s < committed -> status[s] != POSTED end;

invariant "horizon promises an update that is not posted"
  forall s: Seq do s < horizon -> status[s] != UNUSED end;

liveness "ord_committed reaches the horizon"
  committed = NSEQ & forall s: Seq do status[s] != POSTED end;

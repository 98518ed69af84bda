-- SIZES
-- Every sequence number is held as its distance from ord_committed, and the
-- whole state is shifted when ord_committed moves. Serial arithmetic depends
-- only on differences, so one state stands for all positions of the 12-bit
-- number space.

const
  W: 4;                         -- legal span above ord_committed (128)
  HSPAN: 6;                     -- most that ord_horizon leads ord_committed
  QDEPTH: 2;                    -- queue entries and credits per bucket (8)
  CLEAR_CYCLES: 2;                     -- counter clear cycles (128)
  RESET_MIN: 4;                 -- spine cycles in reset before release
  LATE_CHECK: true;             -- input check also drops numbers below the last horizon
  LO: -16;
  HI: 16;
  NPOST: 4 * W + 4;             -- none, legal, duplicate, below C, at C + W, reserved opcode

type
  Rel: LO..HI;                  -- sequence number minus ord_committed
  Wide: -32..32;
  Off: 0..W-1;
  Key: 0..1;                    -- one key per bucket
  Lane: 0..1;
  Status: enum { FREE, SKIP, PEND, SEEN, LOST };
  Side: enum { QUIET, READ0, READ1, STALL0, STALL1, RESET };

  Msg: record
    seq: Rel;
    key: Key;
    opok: boolean;
    legal: boolean;             -- first update with this number
    twin: boolean;              -- duplicate sent to the bucket of the first
  end;

  Holder: record
    valid: boolean;
    m: Msg;
  end;

  Skid: record
    n: 0..2;
    e: array[0..1] of Msg;
  end;

  Queue: record
    n: 0..QDEPTH;
    e: array[0..QDEPTH-1] of Msg;
  end;

  Slot: record
    valid: boolean;
    legal: boolean;
    twin: boolean;
  end;

  Stage: record
    valid: boolean;
    seq: Rel;
    legal: boolean;
    twin: boolean;
  end;

  Read: record
    valid: boolean;
    key: Key;
    c0: Rel;                    -- ord_committed in the request cycle
    age: 0..5;
  end;

var
  -- ORDERING UNIT
  gstat: array[Off] of Status;
  gkey: array[Off] of Key;
  h_reg: Rel;                   -- ord_horizon register, also the last promise
  h_prev: Rel;                  -- ord_horizon one cycle earlier

  -- RESET
  in_reset: boolean;            -- synchronized core reset at the spine
  reset_age: 0..RESET_MIN;
  sp_rst: boolean;              -- spine register toward the partition
  pt_rst: boolean;              -- partition reset pin register

  -- SPINE
  lane_in: array[Lane] of Holder;
  skid: array[Lane] of Skid;
  lane_rdy: array[Lane] of boolean;
  turn: Lane;
  credits: array[Key] of 0..QDEPTH;
  sp_credit: array[Key] of boolean;
  sp_upd: array[Lane] of Holder;
  sp_hzn: Rel;
  sp_ptr: Rel;
  sp_ptr_rdy: boolean;
  core_rdy: boolean;

  -- PARTITION
  pt_in: array[Lane] of Holder;
  pt_hzn: Rel;
  pt_credit: array[Key] of boolean;
  pt_ptr: Rel;
  pt_rdy: boolean;
  clear_left: 0..CLEAR_CYCLES;

  -- BUCKETS
  queue: array[Key] of Queue;
  hzn_b: array[Key] of Rel;
  ring: array[Key] of array[Off] of Slot;   -- by offset from the pointer
  ptr: array[Key] of Rel;
  c1: array[Key] of Stage;
  c2: array[Key] of Stage;

  -- COUNTERS AND READ
  has_commit: array[Key] of boolean;
  last_commit: array[Key] of Rel;
  rd: Read;


-- HELPERS

function Smin(a: Wide; b: Wide): Wide;
begin
  if a < b then return a; else return b; endif;
end;

function Clamp(a: Wide): Rel;
begin
  if a < LO then return LO; else return a; endif;
end;

procedure ClearHolder(var h: Holder);
begin
  h.valid := false;
  undefine h.m;
end;

procedure ClearStage(var s: Stage);
begin
  s.valid := false;
  undefine s.seq;
  undefine s.legal;
  undefine s.twin;
end;

procedure ClearSlot(var s: Slot);
begin
  s.valid := false;
  undefine s.legal;
  undefine s.twin;
end;

procedure ClearSkid(var s: Skid);
begin
  s.n := 0;
  undefine s.e;
end;

procedure ClearQueue(var q: Queue);
begin
  q.n := 0;
  undefine q.e;
end;

function Pointer(b: Key): Rel;
begin
  if c2[b].valid then return c2[b].seq; endif;
  if c1[b].valid then return c1[b].seq; endif;
  return ptr[b];
end;

function Running(): boolean;
begin
  return !pt_rst & clear_left = 0;
end;

function RingBusy(b: Key): boolean;
begin
  return exists o: Off do ring[b][o].valid end;
end;


-- ORDERING UNIT CHOICES

function PostOk(c: Wide; l: Lane): boolean;
var o: Wide;
begin
  if c = 0 then return true; endif;
  if !lane_rdy[l] then return false; endif;
  if c <= 2 * W then
    o := (c - 1) / 2;
    return gstat[o] = FREE;
  elsif c <= 4 * W then
    o := (c - 2 * W - 1) / 2;
    return gstat[o] = PEND | gstat[o] = SEEN;
  endif;
  return true;
end;

function LegalOffset(c: Wide): Wide;
begin
  if c >= 1 & c <= 2 * W then return (c - 1) / 2; endif;
  return -1;
end;

procedure Decode(c: Wide; var h: Holder);
var o: Wide;
begin
  h.valid := true;
  h.m.opok := true;
  h.m.legal := false;
  h.m.twin := false;
  if c <= 2 * W then
    o := (c - 1) / 2;
    h.m.seq := o;
    h.m.key := (c - 1) % 2;
    h.m.legal := true;
  elsif c <= 4 * W then
    o := (c - 2 * W - 1) / 2;
    h.m.seq := o;
    h.m.key := (c - 2 * W - 1) % 2;
    h.m.twin := h.m.key = gkey[o];
  elsif c = 4 * W + 1 then
    h.m.seq := -1;
    h.m.key := 0;
  elsif c = 4 * W + 2 then
    h.m.seq := W;
    h.m.key := 0;
  else
    h.m.seq := 0;
    h.m.key := 0;
    h.m.opok := false;
  endif;
end;

function SideOk(s: Side): boolean;
begin
  switch s
  case QUIET:
    return true;
  case READ0, READ1:
    return core_rdy & !in_reset & !rd.valid;
  case STALL0:
    return Running() & (c1[0].valid | RingBusy(0));
  case STALL1:
    return Running() & (c1[1].valid | RingBusy(1));
  case RESET:
    return !in_reset | reset_age = RESET_MIN;
  endswitch;
  return false;
end;


-- COMMIT LEAVING C2

procedure Commit(b: Key; s: Stage);
begin
  if has_commit[b] then
    assert s.seq > last_commit[b] "key committed out of sequence order";
  endif;
  has_commit[b] := true;
  last_commit[b] := s.seq;

  if s.legal then
    assert s.seq >= 0 & s.seq < W "legal commit outside the window";
    assert gstat[s.seq] = PEND "update committed twice";
    assert gkey[s.seq] = b "update committed by another bucket";
    gstat[s.seq] := SEEN;
  else
    assert !s.twin "duplicate committed by the bucket of its first";
  endif;
end;


-- ONE BUCKET, ONE EDGE
-- Reads the partition input register and reset state as they were before
-- the edge, so it runs before those are updated.

procedure Bucket(b: Key; stall: boolean);
var
  leave: boolean;
  head: Msg;
  h: Wide;
  q: Queue;
  i: Wide;
  first: Wide;
  shift: Wide;
  off: Wide;
  old_ring: array[Off] of Slot;
  old_ptr: Wide;
  n_hzn: Wide;
begin
  old_ring := ring[b];
  old_ptr := ptr[b];

  -- QUEUE AND BUCKET HORIZON
  leave := queue[b].n > 0;
  if leave then head := queue[b].e[0]; endif;
  n_hzn := pt_hzn;
  for l: Lane do
    if pt_in[l].valid then
      if pt_in[l].m.key = b then n_hzn := Smin(n_hzn, pt_in[l].m.seq); endif;
    endif;
  end;
  for j: 0..QDEPTH-1 do
    if j >= 1 & j < queue[b].n then n_hzn := Smin(n_hzn, queue[b].e[j].seq); endif;
  end;

  q := queue[b];
  if pt_rst then
    ClearQueue(q);
  else
    if leave then
      for j: 0..QDEPTH-2 do q.e[j] := q.e[j + 1]; end;
      undefine q.e[q.n - 1];
      q.n := q.n - 1;
    endif;
    for l: Lane do
      if pt_in[l].valid then
        if pt_in[l].m.key = b then
          assert q.n < QDEPTH "queue overflow";
          q.e[q.n] := pt_in[l].m;
          q.n := q.n + 1;
        endif;
      endif;
    end;
  endif;
  queue[b] := q;
  pt_credit[b] := leave & !pt_rst;

  -- RING AND COMMIT PIPELINE
  shift := 0;
  if pt_rst then
    for o: Off do ClearSlot(ring[b][o]); end;
    ClearStage(c1[b]);
    ClearStage(c2[b]);
    shift := hzn_b[b] - old_ptr;
    leave := false;
  elsif clear_left > 0 then
    assert !leave & !c1[b].valid & !c2[b].valid "update in a bucket during the clear";
    shift := hzn_b[b] - old_ptr;
  else
    if c2[b].valid then Commit(b, c2[b]); endif;

    if c1[b].valid & !stall then
      c2[b] := c1[b];
    else
      ClearStage(c2[b]);
    endif;

    -- C0 pointer search, serial compare against the bucket horizon
    first := -1;
    for o: Off do
      if first < 0 & old_ring[o].valid & o < hzn_b[b] - old_ptr then first := o; endif;
    end;
    if first >= 0 & !stall then
      c1[b].valid := true;
      c1[b].seq := old_ptr + first;
      c1[b].legal := old_ring[first].legal;
      c1[b].twin := old_ring[first].twin;
      ClearSlot(ring[b][first]);
      shift := first + 1;
    else
      if !(stall & c1[b].valid) then ClearStage(c1[b]); endif;
      if first < 0 & hzn_b[b] > old_ptr then shift := hzn_b[b] - old_ptr; endif;
    endif;
  endif;

  -- POINTER MOVE
  assert shift >= 0 "bucket pointer moved backwards";
  ptr[b] := old_ptr + shift;
  for o: Off do
    if o + shift < W & o + shift >= 0 then
      ring[b][o] := ring[b][o + shift];
    else
      ClearSlot(ring[b][o]);
    endif;
  end;
  if shift > 0 & Running() then
    for o: Off do
      if o < shift then assert !old_ring[o].valid | o = first "pointer passed a waiting update"; endif;
    end;
  endif;

  -- RING WRITE FROM THE QUEUE
  if leave then
    off := head.seq - old_ptr;
    if off < 0 | off >= W then
      assert !head.legal "legal update dropped outside the bucket window";
    elsif old_ring[off].valid then
      assert !head.legal "legal update dropped on a full slot";
    else
      assert off - shift >= 0 "write lands below the pointer";
      ring[b][off - shift].valid := true;
      ring[b][off - shift].legal := head.legal;
      ring[b][off - shift].twin := head.twin;
    endif;
  endif;

  hzn_b[b] := n_hzn;
end;


-- ONE CLOCK EDGE

procedure Cycle(p0: Wide; p1: Wide; adv: Wide; side: Side);
var
  post: array[Lane] of Holder;
  pass: array[Lane] of boolean;
  head: array[Lane] of Holder;
  from_skid: array[Lane] of boolean;
  grant: array[Lane] of boolean;
  want: array[Key] of Wide;
  got: array[Key] of Wide;
  n_credit: Wide;
  n_lane_in: array[Lane] of Holder;
  n_skid: array[Lane] of Skid;
  n_sp_upd: array[Lane] of Holder;
  n_sp_hzn: Wide;
  n_c: Wide;
  n_core_rdy: boolean;
  old_pt_credit: array[Key] of boolean;
  h_in: Wide;
  d: Wide;
  o: Wide;
  stall: array[Key] of boolean;
begin
  h_in := h_reg + adv;
  for l: Lane do ClearHolder(post[l]); end;
  if p0 != 0 then Decode(p0, post[0]); endif;
  if p1 != 0 then Decode(p1, post[1]); endif;
  stall[0] := side = STALL0;
  stall[1] := side = STALL1;

  -- READ SAMPLE IN CYCLE 5
  if rd.valid then
    if rd.age = 5 then
      for x: Off do
        if gstat[x] = PEND & gkey[x] = rd.key then
          assert x >= rd.c0 "read misses an update below its ord_committed";
        endif;
      end;
      rd.valid := false;
      undefine rd.key;
      undefine rd.c0;
      rd.age := 0;
    else
      rd.age := rd.age + 1;
    endif;
  endif;
  if side = READ0 | side = READ1 then
    rd.valid := true;
    rd.key := (side = READ0) ? 0 : 1;
    rd.c0 := 0;
    rd.age := 1;
  endif;

  -- COMMITTED POINTER PATH
  n_c := sp_ptr;
  n_core_rdy := sp_ptr_rdy & !in_reset;
  sp_ptr := pt_ptr;
  sp_ptr_rdy := pt_rdy;
  pt_ptr := Smin(Pointer(0), Pointer(1));
  pt_rdy := Running();

  -- BUCKETS
  old_pt_credit := pt_credit;
  Bucket(0, stall[0]);
  Bucket(1, stall[1]);

  -- PARTITION REGISTERS
  if pt_rst then
    clear_left := CLEAR_CYCLES;
  elsif clear_left > 0 then
    clear_left := clear_left - 1;
  endif;
  if pt_rst then
    for k: Key do
      has_commit[k] := false;
      undefine last_commit[k];
    end;
  endif;
  pt_rst := sp_rst;
  pt_in := sp_upd;
  pt_hzn := sp_hzn;

  -- INPUT CHECK, CYCLE 1
  for l: Lane do
    pass[l] := false;
    if lane_in[l].valid then
      if lane_in[l].m.opok & lane_in[l].m.seq >= 0 & lane_in[l].m.seq < W &
         (!LATE_CHECK | lane_in[l].m.seq >= h_prev) then
        pass[l] := true;
      else
        assert !lane_in[l].m.legal "legal update dropped at the input check";
      endif;
    endif;
  end;

  -- LANE HEADS AND CREDITS
  for l: Lane do
    from_skid[l] := skid[l].n > 0;
    if from_skid[l] then
      head[l].valid := true;
      head[l].m := skid[l].e[0];
    elsif pass[l] then
      head[l] := lane_in[l];
    else
      ClearHolder(head[l]);
    endif;
    grant[l] := false;
  end;
  for k: Key do
    want[k] := 0;
    got[k] := 0;
    for l: Lane do
      if head[l].valid then
        if head[l].m.key = k then want[k] := want[k] + 1; endif;
      endif;
    end;
  end;
  for k: Key do
    if want[k] > 0 & want[k] <= credits[k] then
      for l: Lane do
        if head[l].valid then
          if head[l].m.key = k then grant[l] := true; endif;
        endif;
      end;
      got[k] := want[k];
    elsif want[k] = 2 & credits[k] = 1 then
      grant[turn] := true;
      got[k] := 1;
      turn := 1 - turn;
    endif;
  end;
  for k: Key do
    n_credit := credits[k] - got[k];
    if sp_credit[k] then n_credit := n_credit + 1; endif;
    assert n_credit <= QDEPTH "credit returned twice";
    credits[k] := n_credit;
  end;
  sp_credit := old_pt_credit;

  -- SKID BUFFERS AND SPINE REGISTERS
  for l: Lane do
    n_skid[l] := skid[l];
    if grant[l] then
      n_sp_upd[l] := head[l];
    else
      ClearHolder(n_sp_upd[l]);
    endif;
    if grant[l] & from_skid[l] then
      n_skid[l].e[0] := n_skid[l].e[1];
      undefine n_skid[l].e[1];
      n_skid[l].n := n_skid[l].n - 1;
    endif;
    if pass[l] & !(grant[l] & !from_skid[l]) then
      assert n_skid[l].n < 2 "skid buffer overflow";
      n_skid[l].e[n_skid[l].n] := lane_in[l].m;
      n_skid[l].n := n_skid[l].n + 1;
    endif;
  end;

  -- SPINE HORIZON, IN STEP WITH THE SPINE REGISTERS
  n_sp_hzn := h_reg;
  for l: Lane do
    if pass[l] then n_sp_hzn := Smin(n_sp_hzn, lane_in[l].m.seq); endif;
    for j: 0..1 do
      if j < skid[l].n then n_sp_hzn := Smin(n_sp_hzn, skid[l].e[j].seq); endif;
    end;
  end;

  -- LANE TRANSFERS
  for l: Lane do
    n_lane_in[l] := post[l];
  end;

  -- ORDERING UNIT GHOST
  for l: Lane do
    o := (l = 0) ? LegalOffset(p0) : LegalOffset(p1);
    if o >= 0 then
      gstat[o] := PEND;
      gkey[o] := post[l].m.key;
    endif;
  end;
  for x: Off do
    if x < h_in & gstat[x] = FREE then gstat[x] := SKIP; endif;
  end;
  h_prev := h_reg;
  h_reg := h_in;

  -- SPINE RESET
  if in_reset then
    for l: Lane do
      ClearHolder(n_lane_in[l]);
      ClearSkid(n_skid[l]);
      ClearHolder(n_sp_upd[l]);
      if pt_in[l].valid then
        pt_in[l].m.legal := false;
        pt_in[l].m.twin := false;
      endif;
    end;
    for k: Key do
      credits[k] := QDEPTH;
      sp_credit[k] := false;
      for j: 0..QDEPTH-1 do
        if j < queue[k].n then
          queue[k].e[j].legal := false;
          queue[k].e[j].twin := false;
        endif;
      end;
      for x: Off do
        if ring[k][x].valid then
          ring[k][x].legal := false;
          ring[k][x].twin := false;
        endif;
      end;
      if c1[k].valid then c1[k].legal := false; c1[k].twin := false; endif;
      if c2[k].valid then c2[k].legal := false; c2[k].twin := false; endif;
    end;
    turn := 0;
    n_core_rdy := false;
    for x: Off do
      if gstat[x] = PEND then gstat[x] := LOST; endif;
    end;
    rd.valid := false;
    undefine rd.key;
    undefine rd.c0;
    rd.age := 0;
  endif;
  lane_in := n_lane_in;
  skid := n_skid;
  sp_upd := n_sp_upd;
  sp_hzn := n_sp_hzn;
  sp_rst := in_reset;
  core_rdy := n_core_rdy;
  for l: Lane do
    lane_rdy[l] := n_core_rdy & skid[l].n + (lane_in[l].valid ? 1 : 0) <= 1;
  end;

  -- RESET PIN
  if in_reset then
    if side = RESET then
      in_reset := false;
    else
      reset_age := (reset_age < RESET_MIN) ? reset_age + 1 : RESET_MIN;
    endif;
  elsif side = RESET then
    in_reset := true;
    reset_age := 0;
  endif;

  -- SHIFT TO THE NEW ORD_COMMITTED
  d := n_c;
  assert d >= 0 "ord_committed moved backwards";
  for x: Off do
    if x < d then assert gstat[x] != PEND "ord_committed passed an update that is not visible"; endif;
  end;
  for x: Off do
    if x + d < W then
      gstat[x] := gstat[x + d];
      gkey[x] := gkey[x + d];
    else
      gstat[x] := (x + d < h_reg) ? SKIP : FREE;
      gkey[x] := 0;
    endif;
    if gstat[x] = FREE | gstat[x] = SKIP | gstat[x] = LOST then gkey[x] := 0; endif;
  end;
  h_reg := h_reg - d;
  h_prev := h_prev - d;
  sp_hzn := sp_hzn - d;
  pt_hzn := pt_hzn - d;
  sp_ptr := sp_ptr - d;
  pt_ptr := pt_ptr - d;
  for l: Lane do
    if lane_in[l].valid then lane_in[l].m.seq := lane_in[l].m.seq - d; endif;
    if sp_upd[l].valid then sp_upd[l].m.seq := sp_upd[l].m.seq - d; endif;
    if pt_in[l].valid then pt_in[l].m.seq := pt_in[l].m.seq - d; endif;
    for j: 0..1 do
      if j < skid[l].n then skid[l].e[j].seq := skid[l].e[j].seq - d; endif;
    end;
  end;
  for k: Key do
    hzn_b[k] := hzn_b[k] - d;
    ptr[k] := ptr[k] - d;
    for j: 0..QDEPTH-1 do
      if j < queue[k].n then queue[k].e[j].seq := queue[k].e[j].seq - d; endif;
    end;
    if c1[k].valid then c1[k].seq := c1[k].seq - d; endif;
    if c2[k].valid then c2[k].seq := c2[k].seq - d; endif;
    if has_commit[k] then last_commit[k] := Clamp(last_commit[k] - d); endif;
  end;
  if rd.valid then rd.c0 := Clamp(rd.c0 - d); endif;
end;


-- START IN CORE RESET

startstate
begin
  for x: Off do
    gstat[x] := FREE;
    gkey[x] := 0;
  end;
  h_reg := 0;
  h_prev := 0;
  in_reset := true;
  reset_age := 0;
  sp_rst := true;
  pt_rst := true;
  for l: Lane do
    ClearHolder(lane_in[l]);
    ClearSkid(skid[l]);
    lane_rdy[l] := false;
    ClearHolder(sp_upd[l]);
    ClearHolder(pt_in[l]);
  end;
  turn := 0;
  sp_hzn := 0;
  sp_ptr := 0;
  sp_ptr_rdy := false;
  core_rdy := false;
  pt_hzn := 0;
  pt_ptr := 0;
  pt_rdy := false;
  clear_left := CLEAR_CYCLES;
  for k: Key do
    credits[k] := QDEPTH;
    sp_credit[k] := false;
    pt_credit[k] := false;
    ClearQueue(queue[k]);
    hzn_b[k] := 0;
    ptr[k] := 0;
    for x: Off do ClearSlot(ring[k][x]); end;
    ClearStage(c1[k]);
    ClearStage(c2[k]);
    has_commit[k] := false;
    undefine last_commit[k];
  end;
  rd.valid := false;
  undefine rd.key;
  undefine rd.c0;
  rd.age := 0;
end;


-- CLOCK
-- Lane 0 carries every kind of update and lane 1 legal ones only, to keep
-- the number of rules per state down.

ruleset p0: 0..NPOST-1; p1: 0..2*W; adv: 0..2; side: Side do
  rule "clock"
    PostOk(p0, 0) & PostOk(p1, 1) & h_reg + adv <= HSPAN & SideOk(side) &
    (LegalOffset(p0) < 0 | LegalOffset(p0) != LegalOffset(p1))
  ==>
  begin
    Cycle(p0, p1, adv, side);
  end;
end;


-- PROPERTIES

invariant "spine horizon at or below every waiting legal update"
  forall l: Lane do
    (lane_in[l].valid -> (!lane_in[l].m.legal | lane_in[l].m.seq >= sp_hzn)) &
    forall j: 0..1 do
      j < skid[l].n -> (!skid[l].e[j].legal | skid[l].e[j].seq >= sp_hzn)
    end
  end;

invariant "bucket horizon only promises what was posted"
  forall b: Key do
    hzn_b[b] <= h_reg &
    forall j: 0..QDEPTH-1 do
      j < queue[b].n -> (!queue[b].e[j].legal | queue[b].e[j].seq >= hzn_b[b])
    end &
    forall l: Lane do
      (lane_in[l].valid -> (!lane_in[l].m.legal | lane_in[l].m.key != b | lane_in[l].m.seq >= hzn_b[b])) &
      (pt_in[l].valid -> (!pt_in[l].m.legal | pt_in[l].m.key != b | pt_in[l].m.seq >= hzn_b[b])) &
      (sp_upd[l].valid -> (!sp_upd[l].m.legal | sp_upd[l].m.key != b | sp_upd[l].m.seq >= hzn_b[b]))
    end
  end;

liveness "ord_committed catches up with the horizon"
  h_reg = 0 & forall x: Off do gstat[x] != PEND end;

-- Gorgonea-DMM North read and return protocol, with per-ray pending counts

const
  TAGS: 2;
  RAYS: 2;
  REQUESTS: 3;
  RESETS: 1;

  -- Each switch lets L1 or the block do something they must not. Set to
  -- true, it makes the check fail (make counterexamples).
  L1_KEEPS_READS_OVER_RESET: false;
  L1_LATE_COPIES: false;
  DUPLICATE_DROPS_LAST: false;
  DUPLICATE_KEEPS_LANE: false;

type
  tag_t: 0..TAGS-1;
  ray_t: 0..RAYS-1;
  slot_t: 0..1;
  beat_t: 0..1;
  count_t: 0..REQUESTS;
  held_t: 0..TAGS;
  serial_t: 1..REQUESTS;
  serial_next_t: 1..REQUESTS+1;

  -- A block is named by the serial of the request that asked for it. Block 0
  -- stands for a beat that no request asked for.
  block_t: 0..REQUESTS;

  phase_t: enum { FREE, READING, WAITING, READY };

  entry_t: record
    phase: phase_t;
    serial: serial_t;
    flush: boolean;
    used: array[slot_t] of boolean;
    ray: array[slot_t] of ray_t;
    arrived: array[beat_t] of boolean;
    buffer: array[beat_t] of block_t;
  end;

  ray_state_t: record
    stored: boolean;
    pending: count_t;
    last: boolean;
    finished: boolean;
  end;

  -- What traversal knows of a ray ID
  traversal_t: record
    active: boolean;
    sent: boolean;
    last: boolean;
    unresolved: count_t;
  end;

  l1_read_t: record
    valid: boolean;
    block: serial_t;
    sent: array[beat_t] of boolean;
  end;

var
  entry: array[tag_t] of entry_t;
  order: array[tag_t] of tag_t;
  held: held_t;
  rays: array[ray_t] of ray_state_t;
  in_flight: array[ray_t] of count_t;
  traversal: array[ray_t] of traversal_t;
  l1: array[tag_t] of l1_read_t;
  l1_old: array[tag_t] of block_t;
  next_serial: serial_next_t;
  resets_left: 0..RESETS;

-- Helpers

procedure ClearEntry(t: tag_t);
begin
  undefine entry[t];
  entry[t].phase := FREE;
end;

procedure ClearRay(r: ray_t);
begin
  rays[r].stored := false;
  rays[r].pending := 0;
  rays[r].last := false;
  rays[r].finished := false;
  in_flight[r] := 0;
  traversal[r].active := false;
  traversal[r].sent := false;
  traversal[r].last := false;
  traversal[r].unresolved := 0;
end;

procedure ClearL1Read(t: tag_t);
begin
  undefine l1[t];
  l1[t].valid := false;
end;

procedure ClearCore();
begin
  for t: tag_t do
    ClearEntry(t);
  end;
  undefine order;
  held := 0;
  for r: ray_t do
    ClearRay(r);
  end;
end;

function MayName(r: ray_t): boolean;
begin
  return !traversal[r].last;
end;

function BusyTags(): held_t;
var
  busy: held_t;
begin
  busy := 0;
  for t: tag_t do
    if entry[t].phase != FREE then
      busy := busy + 1;
    end;
  end;
  return busy;
end;

function AllStored(t: tag_t): boolean;
begin
  for s: slot_t do
    if entry[t].used[s] & !rays[entry[t].ray[s]].stored then
      return false;
    end;
  end;
  return true;
end;

-- Request table side of counting one slot
procedure CountSlot(t: tag_t; s: slot_t; r: ray_t; last: boolean);
begin
  assert !rays[r].last "slot names a ray whose last request was seen";
  entry[t].used[s] := true;
  entry[t].ray[s] := r;
  rays[r].pending := rays[r].pending + 1;
  rays[r].last := rays[r].last | last;
end;

-- Traversal side of naming one ray in a request
procedure Name(r: ray_t; last: boolean);
begin
  traversal[r].active := true;
  traversal[r].unresolved := traversal[r].unresolved + 1;
  traversal[r].last := traversal[r].last | last;
end;

-- Return port. A beat is used only when its tag has a read outstanding and
-- that beat has not arrived. Any other beat is dropped (and logged).
procedure Deliver(t: tag_t; b: beat_t; data: block_t);
begin
  if entry[t].phase = WAITING & !entry[t].arrived[b] then
    entry[t].arrived[b] := true;
    entry[t].buffer[b] := data;
    if entry[t].arrived[1 - b] then
      entry[t].phase := READY;
    end;
  end;
end;

startstate "reset"
begin
  ClearCore();
  for t: tag_t do
    ClearL1Read(t);
    l1_old[t] := 0;
  end;
  next_serial := 1;
  resets_left := RESETS;
end;

-- Traversal

ruleset r: ray_t do
  rule "send ray"
    !traversal[r].sent
  ==>
  begin
    assert !rays[r].stored "ray ID still stored";
    rays[r].stored := true;
    traversal[r].active := true;
    traversal[r].sent := true;
  end;
end;

-- A request with one slot has r1 = 0 and last1 = false, so that each request
-- is made once. The tag is any free one, as a free list may hand out.
ruleset t: tag_t; slots: 1..2; r0: ray_t; r1: ray_t; last0: boolean; last1: boolean; flush: boolean do
  rule "accept request"
    entry[t].phase = FREE
    & next_serial <= REQUESTS
    & (slots = 2 | (r1 = 0 & !last1))
    & MayName(r0)
    & (slots = 1 | MayName(r1))
  ==>
  var
    duplicate: boolean;
  begin
    entry[t].serial := next_serial;
    next_serial := next_serial + 1;
    entry[t].flush := flush;
    for s: slot_t do
      entry[t].used[s] := false;
    end;
    for b: beat_t do
      entry[t].arrived[b] := false;
    end;
    if flush then
      entry[t].phase := READY;
    else
      entry[t].phase := READING;
    end;
    order[held] := t;
    held := held + 1;

    duplicate := slots = 2 & r1 = r0;

    -- The first slot of a repeated ray takes the last flags of both
    if duplicate & !DUPLICATE_DROPS_LAST then
      CountSlot(t, 0, r0, last0 | last1);
    else
      CountSlot(t, 0, r0, last0);
    end;
    if slots = 2 & !duplicate then
      CountSlot(t, 1, r1, last1);
    end;
    if duplicate & DUPLICATE_KEEPS_LANE then
      entry[t].used[1] := true;
      entry[t].ray[1] := r1;
    end;

    if duplicate then
      Name(r0, last0 | last1);
    else
      Name(r0, last0);
      if slots = 2 then
        Name(r1, last1);
      end;
    end;
  end;
end;

-- Request table

ruleset t: tag_t do
  rule "issue read"
    entry[t].phase = READING
  ==>
  begin
    assert !l1[t].valid "read issued on a tag that L1 still holds";
    l1[t].valid := true;
    l1[t].block := entry[t].serial;
    for b: beat_t do
      l1[t].sent[b] := false;
    end;
    entry[t].phase := WAITING;
  end;
end;

-- Scheduler: oldest request first, both beats in, every ray stored. The tag
-- is free once the feeder has taken the block.
rule "start pass"
  held > 0
  & entry[order[0]].phase = READY
  & AllStored(order[0])
==>
var
  t: tag_t;
begin
  t := order[0];
  if !entry[t].flush then
    assert entry[t].buffer[0] = entry[t].serial & entry[t].buffer[1] = entry[t].serial
      "pass streams a block that is not its own";
  end;
  for s: slot_t do
    if entry[t].used[s] then
      in_flight[entry[t].ray[s]] := in_flight[entry[t].ray[s]] + 1;
    end;
  end;
  for i: tag_t do
    if i < held - 1 then
      order[i] := order[i + 1];
    end;
  end;
  held := held - 1;
  undefine order[held];
  ClearEntry(t);
end;

-- Commit: one result per slot, hit or miss, in any order

ruleset r: ray_t do
  rule "merge result"
    in_flight[r] > 0
  ==>
  begin
    in_flight[r] := in_flight[r] - 1;
    assert rays[r].pending > 0 "lane result for a ray with nothing pending";
    assert traversal[r].unresolved > 0 "lane result for a request never sent";
    rays[r].pending := rays[r].pending - 1;
    traversal[r].unresolved := traversal[r].unresolved - 1;
    if rays[r].pending = 0 & rays[r].last then
      rays[r].finished := true;
    end;
  end;

  rule "send record"
    rays[r].finished
  ==>
  begin
    assert rays[r].stored & traversal[r].last & traversal[r].unresolved = 0
      "record sent before the ray is resolved";
    ClearRay(r);
  end;
end;

-- L1

ruleset t: tag_t; b: beat_t do
  rule "L1 returns beat"
    l1[t].valid & !l1[t].sent[b]
  ==>
  begin
    Deliver(t, b, l1[t].block);
    l1[t].sent[b] := true;
    if l1[t].sent[1 - b] then
      if L1_LATE_COPIES then
        l1_old[t] := l1[t].block;
      end;
      ClearL1Read(t);
    end;
  end;

  rule "L1 repeats beat"
    l1[t].valid & l1[t].sent[b]
  ==>
  begin
    Deliver(t, b, l1[t].block);
  end;

  rule "L1 repeats beat of an old read"
    l1_old[t] != 0
  ==>
  begin
    Deliver(t, b, l1_old[t]);
  end;

  rule "beat for a tag with no read"
    !l1[t].valid
  ==>
  begin
    Deliver(t, b, 0);
  end;
end;

-- Core reset, with L1

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ClearCore();
  for t: tag_t do
    if L1_KEEPS_READS_OVER_RESET then
      if l1[t].valid then
        l1_old[t] := l1[t].block;
      end;
    else
      l1_old[t] := 0;
    end;
    ClearL1Read(t);
  end;
end;

-- Ownership

invariant "acceptance order holds each busy tag once"
  held = BusyTags()
  & forall i: tag_t do
      forall j: tag_t do
        (i < held & j < held & i != j) -> order[i] != order[j]
      end
    end;

invariant "pending count equals the requests not yet resolved"
  forall r: ray_t do
    rays[r].pending = traversal[r].unresolved
  end;

-- Progress

ruleset r: ray_t do
  liveness "ray whose last request was seen is returned"
    !(traversal[r].active & traversal[r].last);
end;

ruleset t: tag_t do
  liveness "tag is freed"
    entry[t].phase = FREE;
end;

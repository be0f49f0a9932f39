-- Gorgonea-DMM commit compare-and-replace pipeline, one rule firing per clock cycle

const
  ROWS: 2;
  KEYS: 3;
  SLOTS: 4;
  DRAIN_CYCLES: 40;

  -- Each switch breaks one rule of the pipeline. Set to true, it makes the
  -- check fail (make counterexamples).
  NO_BYPASS: false;
  BYPASS_WITHOUT_VALID: false;
  BYPASS_HELD: false;
  NO_RECORD_VALID: false;
  EAST_READ_SAME_EDGE: false;

type
  bank_t: 0..1;
  row_t: 0..ROWS-1;
  ray_t: 0..2*ROWS-1;
  count_t: 0..SLOTS;
  queue_index_t: 0..2*ROWS-1;
  queue_count_t: 0..2*ROWS;

  -- Keys are ordered like (t, base_id, index). Keys 0 to KEYS-1 are hits,
  -- nearest first, and key KEYS is a miss (t = +inf).
  key_t: 0..KEYS;

  -- Inputs of one cycle. A bank input of 0 is no result, otherwise
  -- row x (KEYS+1) + key + 1. A request slot of 0 is none, otherwise
  -- ray x 2 + last + 1.
  bank_input_t: 0..ROWS*(KEYS+1);
  request_input_t: 0..4*ROWS;

  owner_t: enum { IDLE, COMPARE, EAST };

  result_t: record
    valid: boolean;
    row: row_t;
    key: key_t;
  end;

  -- Register file read data with the record-valid bit sampled at the same edge
  read_t: record
    owner: owner_t;
    row: row_t;
    valid: boolean;
    key: key_t;
  end;

  winner_t: record
    live: boolean;
    row: row_t;
    valid: boolean;
    key: key_t;
  end;

  hit_t: record
    valid: boolean;
    ray: ray_t;
    key: key_t;
  end;

  commit_t: record
    file: array[bank_t] of array[row_t] of key_t;
    record_valid: array[ray_t] of boolean;
    compare: array[bank_t] of result_t;
    read: array[bank_t] of read_t;
    winner: array[bank_t] of winner_t;
    pending: array[ray_t] of count_t;
    last: array[ray_t] of boolean;
    queue: array[queue_index_t] of ray_t;
    queued: queue_count_t;
    east: hit_t;
    request: request_input_t;
  end;

  -- What traversal and the collector know
  outside_t: record
    active: array[ray_t] of boolean;
    last_sent: array[ray_t] of boolean;
    owed: array[ray_t] of count_t;
    nearest: array[ray_t] of key_t;
    slots_left: count_t;
  end;

  system_t: record
    c: commit_t;
    o: outside_t;
  end;

var
  s: system_t;

-- Helpers

function MISS(): key_t;
begin
  return KEYS;
end;

function RayOf(b: bank_t; row: row_t): ray_t;
begin
  return row * 2 + b;
end;

function BankOf(r: ray_t): bank_t;
begin
  return r % 2;
end;

function RowOf(r: ray_t): row_t;
begin
  return r / 2;
end;

function InputRow(input: bank_input_t): row_t;
begin
  return (input - 1) / (KEYS + 1);
end;

function InputKey(input: bank_input_t): key_t;
begin
  return (input - 1) % (KEYS + 1);
end;

function RequestRay(input: request_input_t): ray_t;
begin
  return (input - 1) / 2;
end;

function RequestLast(input: request_input_t): boolean;
begin
  return (input - 1) % 2 = 1;
end;

function MayPresent(o: outside_t; b: bank_t; input: bank_input_t): boolean;
begin
  return input = 0 | o.owed[RayOf(b, InputRow(input))] > 0;
end;

function Queued(c: commit_t; r: ray_t): boolean;
begin
  return exists i: queue_index_t do i < c.queued & c.queue[i] = r end;
end;

procedure Sample(c: commit_t; var n: commit_t; b: bank_t; row: row_t; owner: owner_t);
begin
  n.read[b].owner := owner;
  n.read[b].row := row;
  n.read[b].valid := c.record_valid[RayOf(b, row)];
  if isundefined(c.file[b][row]) then
    undefine n.read[b].key;
  else
    n.read[b].key := c.file[b][row];
  end;
end;

procedure Idle(var n: commit_t; b: bank_t);
begin
  undefine n.read[b];
  n.read[b].owner := IDLE;
  undefine n.compare[b];
  n.compare[b].valid := false;
end;

-- One clock cycle. Everything is computed from c and lands in n at the
-- rising edge that ends the cycle.
procedure Cycle(var sys: system_t; in0: bank_input_t; in1: bank_input_t; ready: boolean);
var
  c: commit_t;
  n: commit_t;
  input: array[bank_t] of bank_input_t;
  decrement: array[ray_t] of boolean;
  finishing: array[ray_t] of boolean;
  r: ray_t;
  row: row_t;
  head: ray_t;
  stored_valid: boolean;
  stored_key: key_t;
  take: boolean;
  launch: boolean;
begin
  c := sys.c;
  n := c;
  input[0] := in0;
  input[1] := in1;
  for i: ray_t do
    decrement[i] := false;
    finishing[i] := false;
  end;

  -- Compare and replace
  for b: bank_t do
    if c.compare[b].valid then
      row := c.compare[b].row;
      r := RayOf(b, row);
      assert c.pending[r] > 0 "lane result for a ray with nothing pending";

      -- Stored record: last cycle's winner for this ray, else the read
      undefine stored_key;
      if !NO_BYPASS & c.winner[b].live & c.winner[b].row = row then
        if BYPASS_WITHOUT_VALID then
          stored_valid := c.read[b].valid;
        else
          stored_valid := c.winner[b].valid;
        end;
        if stored_valid then
          assert !isundefined(c.winner[b].key) "compare used a record that is not the ray's own";
          stored_key := c.winner[b].key;
        end;
      else
        stored_valid := c.read[b].valid;
        if stored_valid then
          assert !isundefined(c.read[b].key) "compare used a record that is not the ray's own";
          stored_key := c.read[b].key;
        end;
      end;

      -- Only a hit that is strictly nearer is written
      take := c.compare[b].key != MISS() & (!stored_valid | c.compare[b].key < stored_key);
      if take then
        n.file[b][row] := c.compare[b].key;
        n.record_valid[r] := true;
      end;

      n.winner[b].live := true;
      n.winner[b].row := row;
      n.winner[b].valid := stored_valid | take;
      if take then
        n.winner[b].key := c.compare[b].key;
      elsif stored_valid then
        n.winner[b].key := stored_key;
      else
        undefine n.winner[b].key;
      end;

      decrement[r] := true;
    elsif !BYPASS_HELD then
      undefine n.winner[b];
      n.winner[b].live := false;
    end;
  end;

  -- Pending counts, with the request table's slot of this cycle
  for i: ray_t do
    if decrement[i] then
      n.pending[i] := n.pending[i] - 1;
    end;
  end;
  if c.request != 0 then
    r := RequestRay(c.request);
    n.pending[r] := n.pending[r] + 1;
    n.last[r] := n.last[r] | RequestLast(c.request);
    n.request := 0;
  end;
  for i: ray_t do
    finishing[i] := decrement[i] & n.pending[i] = 0 & n.last[i];
  end;

  -- East read of the oldest finished ray. It takes the bank's read port
  -- only in a cycle with no result for that bank, so results never wait.
  launch := false;
  head := 0;
  if !(exists b: bank_t do c.read[b].owner = EAST end) & !c.east.valid then
    if c.queued > 0 then
      head := c.queue[0];
      launch := input[BankOf(head)] = 0;
    elsif EAST_READ_SAME_EDGE then
      for i: ray_t do
        if !launch & finishing[i] & input[BankOf(i)] = 0 then
          head := i;
          launch := true;
          finishing[i] := false;
        end;
      end;
    end;
  end;
  if launch & c.queued > 0 then
    for i: queue_index_t do
      if i + 1 < c.queued then
        n.queue[i] := c.queue[i + 1];
      end;
    end;
    n.queued := c.queued - 1;
    undefine n.queue[n.queued];
  end;

  -- Finished-ray queue
  for i: ray_t do
    if finishing[i] then
      assert !Queued(c, i) "ray queued twice";
      n.queue[n.queued] := i;
      n.queued := n.queued + 1;
    end;
  end;

  -- Read port of each bank
  for b: bank_t do
    if input[b] != 0 then
      row := InputRow(input[b]);
      Sample(c, n, b, row, COMPARE);
      n.compare[b].valid := true;
      n.compare[b].row := row;
      n.compare[b].key := InputKey(input[b]);
    elsif launch & BankOf(head) = b then
      Sample(c, n, b, RowOf(head), EAST);
      undefine n.compare[b];
      n.compare[b].valid := false;
    else
      Idle(n, b);
    end;
  end;

  -- East register and port
  if c.east.valid & ready then
    r := c.east.ray;
    assert c.pending[r] = 0 & sys.o.owed[r] = 0 & sys.o.last_sent[r] "record sent before the ray is resolved";
    assert c.east.key = sys.o.nearest[r] "record is not the nearest of the ray's results";
    if !NO_RECORD_VALID then
      n.record_valid[r] := false;
      undefine n.file[BankOf(r)][RowOf(r)];
    end;
    n.last[r] := false;
    undefine n.east;
    n.east.valid := false;
    sys.o.active[r] := false;
    sys.o.last_sent[r] := false;
    sys.o.nearest[r] := MISS();
  end;
  for b: bank_t do
    if c.read[b].owner = EAST then
      n.east.valid := true;
      n.east.ray := RayOf(b, c.read[b].row);
      if c.read[b].valid then
        assert !isundefined(c.read[b].key) "east read a record that is not the ray's own";
        n.east.key := c.read[b].key;
      else
        n.east.key := MISS();
      end;
    end;
  end;

  -- Collector
  for b: bank_t do
    if input[b] != 0 then
      r := RayOf(b, InputRow(input[b]));
      sys.o.owed[r] := sys.o.owed[r] - 1;
      if InputKey(input[b]) < sys.o.nearest[r] then
        sys.o.nearest[r] := InputKey(input[b]);
      end;
    end;
  end;

  sys.c := n;
end;

startstate "reset"
begin
  undefine s;
  for b: bank_t do
    Idle(s.c, b);
    undefine s.c.winner[b];
    s.c.winner[b].live := false;
  end;
  for r: ray_t do
    s.c.record_valid[r] := false;
    s.c.pending[r] := 0;
    s.c.last[r] := false;
    s.o.active[r] := false;
    s.o.last_sent[r] := false;
    s.o.owed[r] := 0;
    s.o.nearest[r] := MISS();
  end;
  s.c.queued := 0;
  s.c.east.valid := false;
  s.c.request := 0;
  s.o.slots_left := SLOTS;
end;

-- Request table. A slot counted in this cycle reaches the pending count at
-- the same edge as the commit's decrement.

ruleset request: 1..4*ROWS do
  rule "count slot"
    s.c.request = 0
    & s.o.slots_left > 0
    & !s.o.last_sent[RequestRay(request)]
  ==>
  var
    r: ray_t;
  begin
    s.c.request := request;
    r := RequestRay(request);
    s.o.active[r] := true;
    s.o.last_sent[r] := s.o.last_sent[r] | RequestLast(request);
    s.o.owed[r] := s.o.owed[r] + 1;
    s.o.slots_left := s.o.slots_left - 1;
  end;
end;

-- Collector results and the east port's ready, one cycle

ruleset in0: bank_input_t; in1: bank_input_t; ready: boolean do
  rule "cycle"
    MayPresent(s.o, 0, in0)
    & MayPresent(s.o, 1, in1)
    & (s.c.east.valid | !ready)
  ==>
  begin
    Cycle(s, in0, in1, ready);
  end;
end;

-- Ownership

invariant "a valid record is the ray's own"
  NO_RECORD_VALID
  | forall r: ray_t do
      s.c.record_valid[r] = !isundefined(s.c.file[BankOf(r)][RowOf(r)])
    end;

invariant "every queued ray is resolved and queued once"
  forall i: queue_index_t do
    i < s.c.queued -> (s.c.pending[s.c.queue[i]] = 0 & s.c.last[s.c.queue[i]]
      & forall j: queue_index_t do (j < s.c.queued & j != i) -> s.c.queue[j] != s.c.queue[i] end)
  end;

-- Progress. From every state, traversal stops, the collector presents what
-- it owes (first row first, as misses) and the east port stays ready. Every
-- ray whose last request was seen must then leave within DRAIN_CYCLES. This
-- is a witness for the state being able to reach one with no such ray, and
-- is much cheaper than a liveness fixpoint over the whole state space.

function Waiting(o: outside_t): boolean;
begin
  return exists r: ray_t do o.active[r] & o.last_sent[r] end;
end;

function DrainInput(o: outside_t; b: bank_t): bank_input_t;
begin
  for row: row_t do
    if o.owed[RayOf(b, row)] > 0 then
      return row * (KEYS + 1) + MISS() + 1;
    end;
  end;
  return 0;
end;

function Drains(): boolean;
var
  d: system_t;
begin
  d := s;
  for i: 1..DRAIN_CYCLES do
    if !Waiting(d.o) then
      return true;
    end;
    Cycle(d, DrainInput(d.o, 0), DrainInput(d.o, 1), d.c.east.valid);
  end;
  return !Waiting(d.o);
end;

invariant "every ray whose last request was seen is returned"
  Drains();

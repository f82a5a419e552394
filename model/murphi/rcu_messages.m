const
  way_count: 2;
  set_count: 2;
  address_count: 4;
  beat_count: 2;
  sequence_limit: 2;
  update_budget: 4;
  probe_budget: 2;
  order_depth: 2;
  staging_depth: 2;
  order_modulus: 8;

type
  entry: 0..set_count * way_count - 1;
  entry_or_none: 0..set_count * way_count;
  set_number: 0..set_count - 1;
  rank_number: 0..way_count - 1;
  address: 0..address_count - 1;
  sequence: 0..sequence_limit - 1;
  sequence_count: 0..sequence_limit;
  beat_number: 0..beat_count - 1;
  order_number: 0..order_modulus - 1;
  line_data: array [sequence] of boolean;

  line_entry: record
    valid: boolean;
    marked: boolean;
    addr: address;
    rank: rank_number;
    data: line_data;
  end;

  operation_kind: enum { update_operation, probe_operation };

  operation: record
    kind: operation_kind;
    addr: address;
    number: sequence;
    expect: sequence_count;
  end;

  item_kind: enum { line_item, miss_item };

  drain_item: record
    kind: item_kind;
    target: entry;
    addr: address;
    probe: boolean;
    expect: sequence_count;
    order: order_number;
  end;

  drain_beat: record
    addr: address;
    last: boolean;
    probe: boolean;
    present: boolean;
    data: line_data;
    expect: sequence_count;
    order: order_number;
  end;

var
  age_enable: boolean;
  lines: array [entry] of line_entry;

  head_valid: boolean;
  head: operation;

  park_valid: boolean;
  park_free: boolean;
  park: operation;

  age_pending: boolean;
  age_target: entry;

  order_queue: array [0..order_depth - 1] of drain_item;
  order_count: 0..order_depth;
  reading: boolean;
  read_beat: beat_number;
  grant_pending: boolean;

  staging: array [0..staging_depth * beat_count - 1] of drain_beat;
  staging_count: 0..staging_depth * beat_count;
  staging_reserved: 0..staging_depth;

  -- checker state
  accepted: array [address] of sequence_count;
  drained: array [address] of sequence_count;
  updates_left: 0..update_budget;
  probes_left: 0..probe_budget;
  marked_total: order_number;
  left_total: order_number;
  idle_phase: boolean;

-- address map

-- three addresses share set 0 so that it fills, the last address has set 1 to itself
function set_of(a: address): set_number;
begin
  if a < address_count - 1 then
    return 0;
  end;
  return set_count - 1;
end;

function line_set(e: entry): set_number;
begin
  return e / way_count;
end;

-- tag lookup

function hit_entry(a: address): entry_or_none;
begin
  for e: entry do
    if line_set(e) = set_of(a) & lines[e].valid & !lines[e].marked & lines[e].addr = a then
      return e;
    end;
  end;
  return set_count * way_count;
end;

function free_entry(s: set_number): entry_or_none;
begin
  for e: entry do
    if line_set(e) = s & !lines[e].valid then
      return e;
    end;
  end;
  return set_count * way_count;
end;

function any_marked(s: set_number): boolean;
begin
  return exists e: entry do line_set(e) = s & lines[e].valid & lines[e].marked end;
end;

function oldest_entry(s: set_number): entry;
begin
  for e: entry do
    if line_set(e) = s & lines[e].valid & lines[e].rank = 0 then
      return e;
    end;
  end;
  error "full set without a line of rank 0";
  return 0;
end;

function valid_lines(s: set_number): 0..way_count;
var n: 0..way_count;
begin
  n := 0;
  for e: entry do
    if line_set(e) = s & lines[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function order_full(): boolean;
begin
  return order_count = order_depth;
end;

-- drain items

procedure push_item(kind: item_kind; target: entry; a: address; probe: boolean; expect: sequence_count);
begin
  assert order_count < order_depth "drain item pushed into a full drain-order queue";
  order_queue[order_count].kind := kind;
  order_queue[order_count].addr := a;
  order_queue[order_count].probe := probe;
  order_queue[order_count].order := marked_total;
  if kind = line_item then
    order_queue[order_count].target := target;
  end;
  if probe then
    order_queue[order_count].expect := expect;
  end;
  order_count := order_count + 1;
  marked_total := (marked_total + 1) % order_modulus;
end;

procedure mark_line(e: entry; probe: boolean; expect: sequence_count);
begin
  assert lines[e].valid & !lines[e].marked "mark of a line that is not valid and unmarked";
  lines[e].marked := true;
  push_item(line_item, e, lines[e].addr, probe, expect);
end;

procedure free_line(e: entry);
begin
  for v: entry do
    if v != e & line_set(v) = line_set(e) & lines[v].valid & lines[v].rank > lines[e].rank then
      lines[v].rank := lines[v].rank - 1;
    end;
  end;
  undefine lines[e];
  lines[e].valid := false;
end;

procedure allocate_line(e: entry; a: address);
begin
  lines[e].rank := valid_lines(line_set(e));
  lines[e].valid := true;
  lines[e].marked := false;
  lines[e].addr := a;
  for n: sequence do
    lines[e].data[n] := false;
  end;
end;

-- hit or allocate, none when the set is full
function update_entry(a: address): entry_or_none;
var e: entry_or_none;
begin
  e := hit_entry(a);
  if e = set_count * way_count then
    e := free_entry(set_of(a));
  end;
  return e;
end;

procedure apply_update(op: operation);
var e: entry_or_none;
begin
  e := hit_entry(op.addr);
  if e = set_count * way_count then
    e := free_entry(set_of(op.addr));
    allocate_line(e, op.addr);
  end;
  assert !lines[e].marked "update applied to a marked line";
  lines[e].data[op.number] := true;
end;

-- a full set marks its oldest line once
procedure mark_victim(s: set_number);
begin
  if !any_marked(s) & !order_full() then
    mark_line(oldest_entry(s), false, 0);
  end;
end;

-- queue head in L

-- a request to the parked line waits behind it, whatever its kind
function head_held(): boolean;
begin
  return park_valid & head.addr = park.addr;
end;

-- true when the head would only repeat its lookup
function head_waits(): boolean;
var s: set_number;
begin
  if head_held() then
    return true;
  end;
  switch head.kind
  case update_operation:
    s := set_of(head.addr);
    if update_entry(head.addr) != set_count * way_count then
      return false;
    end;
    if !any_marked(s) & !order_full() then
      return false;
    end;
    return park_valid | !any_marked(s);
  case probe_operation:
    return order_full();
  end;
  return false;
end;

procedure head_step();
var
  e: entry_or_none;
  s: set_number;
  parking: boolean;
begin
  switch head.kind
  case update_operation:
    s := set_of(head.addr);
    if update_entry(head.addr) != set_count * way_count then
      apply_update(head);
      head_valid := false;
      undefine head;
    else
      parking := !park_valid & (any_marked(s) | !order_full());
      mark_victim(s);
      if parking then
        park_valid := true;
        park_free := false;
        park := head;
        head_valid := false;
        undefine head;
      end;
    end;

  case probe_operation:
    e := hit_entry(head.addr);
    if e != set_count * way_count then
      mark_line(e, true, head.expect);
    else
      push_item(miss_item, 0, head.addr, true, head.expect);
    end;
    head_valid := false;
    undefine head;
  end;
end;

-- west side

ruleset a: address do
  rule "accept update"
    !head_valid & updates_left > 0 & accepted[a] < sequence_limit
  ==>
  begin
    head_valid := true;
    head.kind := update_operation;
    head.addr := a;
    head.number := accepted[a];
    accepted[a] := accepted[a] + 1;
    updates_left := updates_left - 1;
  end;

  rule "accept probe"
    !head_valid & probes_left > 0
  ==>
  begin
    head_valid := true;
    head.kind := probe_operation;
    head.addr := a;
    head.expect := accepted[a];
    probes_left := probes_left - 1;
  end;
end;

-- age marks

ruleset e: entry do
  rule "age threshold passed"
    age_enable & !age_pending & lines[e].valid & !lines[e].marked
  ==>
  begin
    age_pending := true;
    age_target := e;
  end;
end;

-- the line may have been marked, or freed, since the tag unit raised the mark
rule "age mark in L"
  age_pending & !reading
    & !(lines[age_target].valid & !lines[age_target].marked & order_full())
==>
begin
  if lines[age_target].valid & !lines[age_target].marked then
    mark_line(age_target, false, 0);
  end;
  age_pending := false;
  undefine age_target;
end;

-- parked miss and queue head

-- the lookup of the parked miss has no hit check, and the register clears whatever
-- the lookup finds, so a full set here would lose the update
rule "parked miss in L"
  park_free & !reading
==>
var e: entry_or_none;
begin
  e := free_entry(set_of(park.addr));
  if e != set_count * way_count then
    allocate_line(e, park.addr);
    lines[e].data[park.number] := true;
  else
    mark_victim(set_of(park.addr));
  end;
  park_valid := false;
  park_free := false;
  undefine park;
end;

rule "head in L"
  head_valid & !reading & !park_free & !head_waits()
==>
begin
  head_step();
end;

-- drain grant and drain reads

rule "drain unit grants"
  order_count > 0 & !reading & !grant_pending & staging_reserved < staging_depth
==>
begin
  grant_pending := true;
  staging_reserved := staging_reserved + 1;
end;

rule "bank takes grant"
  grant_pending
==>
begin
  if order_count = 0 | reading then
    error "drain grant without an ungranted drain item";
  end;
  grant_pending := false;
  reading := true;
  read_beat := 0;
end;

rule "drain read in L"
  reading
==>
var
  item: drain_item;
  beat: drain_beat;
  last: boolean;
begin
  item := order_queue[0];
  undefine beat;
  beat.addr := item.addr;
  beat.probe := item.probe;

  if item.kind = line_item then
    last := read_beat = beat_count - 1;
    beat.present := true;
    if last then
      beat.data := lines[item.target].data;
    end;
  else
    last := true;
    beat.present := false;
    for n: sequence do
      beat.data[n] := false;
    end;
  end;

  beat.last := last;
  if last then
    beat.order := item.order;
    if item.probe then
      beat.expect := item.expect;
    end;
  end;

  assert staging_count < staging_depth * beat_count "beat without a staging slot";
  staging[staging_count] := beat;
  staging_count := staging_count + 1;

  if last then
    if item.kind = line_item then
      free_line(item.target);
      if park_valid & set_of(park.addr) = line_set(item.target) then
        park_free := true;
      end;
    end;
    for i: 0..order_depth - 2 do
      order_queue[i] := order_queue[i + 1];
    end;
    undefine order_queue[order_depth - 1];
    order_count := order_count - 1;
    reading := false;
    undefine read_beat;
  else
    read_beat := read_beat + 1;
  end;
end;

-- east port

rule "east takes beat"
  staging_count > 0
==>
var
  beat: drain_beat;
  next: sequence_count;
begin
  beat := staging[0];
  for i: 0..staging_depth * beat_count - 2 do
    staging[i] := staging[i + 1];
  end;
  undefine staging[staging_depth * beat_count - 1];
  staging_count := staging_count - 1;

  if beat.last then
    if beat.order != left_total then
      error "drain item left out of marking order";
    end;
    left_total := (left_total + 1) % order_modulus;

    next := drained[beat.addr];
    for n: sequence do
      if beat.data[n] then
        if n != next then
          error "drained copy is not the next contiguous run of its address";
        end;
        next := next + 1;
      end;
    end;
    if beat.present & next = drained[beat.addr] then
      error "drained line carries no update";
    end;
    drained[beat.addr] := next;

    if beat.probe & drained[beat.addr] < beat.expect then
      error "probe reply left before an update accepted ahead of the probe";
    end;

    staging_reserved := staging_reserved - 1;
  end;
end;

-- quiescence

function pending_work(): boolean;
begin
  return head_valid | park_valid | age_pending | order_count > 0 | reading | grant_pending | staging_count > 0
    | exists e: entry do lines[e].valid & (lines[e].marked | age_enable) end;
end;

rule "idle"
  !pending_work() & updates_left = 0 & probes_left = 0
==>
begin
  idle_phase := !idle_phase;
end;

ruleset enable: boolean do
  startstate
  begin
    age_enable := enable;
    undefine lines;
    for e: entry do
      lines[e].valid := false;
    end;
    head_valid := false;
    undefine head;
    park_valid := false;
    park_free := false;
    undefine park;
    age_pending := false;
    undefine age_target;
    undefine order_queue;
    order_count := 0;
    reading := false;
    undefine read_beat;
    grant_pending := false;
    undefine staging;
    staging_count := 0;
    staging_reserved := 0;
    for a: address do
      accepted[a] := 0;
      drained[a] := 0;
    end;
    updates_left := update_budget;
    probes_left := probe_budget;
    marked_total := 0;
    left_total := 0;
    idle_phase := false;
  end;
end;

-- properties

invariant "one unmarked line per address"
  forall v: entry do
    forall e: entry do
      (v != e & lines[v].valid & lines[e].valid & !lines[v].marked & !lines[e].marked)
        -> lines[v].addr != lines[e].addr
    end
  end;

invariant "every accepted update drained when quiescent"
  pending_work() | (exists e: entry do lines[e].valid end) | forall a: address do drained[a] = accepted[a] end;

invariant "parked miss has no line"
  park_valid -> hit_entry(park.addr) = set_count * way_count;

-- the single free flag stands for the free-way state of the parked set
invariant "parked set full until one of its lines drains"
  park_valid
    -> park_free = (free_entry(set_of(park.addr)) != set_count * way_count)
       & (park_free | any_marked(set_of(park.addr)));

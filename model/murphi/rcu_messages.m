const
  way_count: 2;
  address_count: 3;
  beat_count: 2;
  sequence_limit: 2;
  update_budget: 4;
  probe_budget: 2;
  order_depth: 2;
  staging_depth: 2;
  order_modulus: 8;

type
  way: 0..way_count - 1;
  way_or_none: 0..way_count;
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
    rank: way;
    data: line_data;
  end;

  operation_kind: enum { update_operation, probe_operation, age_operation };

  operation: record
    kind: operation_kind;
    addr: address;
    target: way;
    number: sequence;
    expect: sequence_count;
  end;

  item_kind: enum { line_item, miss_item };

  drain_item: record
    kind: item_kind;
    target: way;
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
  lines: array [way] of line_entry;

  lookup_busy: boolean;
  lookup: operation;

  age_pending: boolean;
  age_target: way;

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

-- tag lookup

function hit_way(a: address): way_or_none;
begin
  for w: way do
    if lines[w].valid & !lines[w].marked & lines[w].addr = a then
      return w;
    end;
  end;
  return way_count;
end;

function free_way(): way_or_none;
begin
  for w: way do
    if !lines[w].valid then
      return w;
    end;
  end;
  return way_count;
end;

function any_marked(): boolean;
begin
  return exists w: way do lines[w].valid & lines[w].marked end;
end;

function oldest_way(): way;
begin
  for w: way do
    if lines[w].valid & lines[w].rank = 0 then
      return w;
    end;
  end;
  error "full set without a line of rank 0";
  return 0;
end;

function valid_lines(): 0..way_count;
var n: 0..way_count;
begin
  n := 0;
  for w: way do
    if lines[w].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- drain items

procedure push_item(kind: item_kind; target: way; a: address; probe: boolean; expect: sequence_count);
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

procedure mark_line(w: way; probe: boolean; expect: sequence_count);
begin
  assert lines[w].valid & !lines[w].marked "mark of a line that is not valid and unmarked";
  lines[w].marked := true;
  push_item(line_item, w, lines[w].addr, probe, expect);
end;

procedure free_line(w: way);
begin
  for v: way do
    if v != w & lines[v].valid & lines[v].rank > lines[w].rank then
      lines[v].rank := lines[v].rank - 1;
    end;
  end;
  undefine lines[w];
  lines[w].valid := false;
end;

procedure allocate_line(w: way; a: address);
begin
  lines[w].rank := valid_lines();
  lines[w].valid := true;
  lines[w].marked := false;
  lines[w].addr := a;
  for n: sequence do
    lines[w].data[n] := false;
  end;
end;

-- operation in L

-- true when the operation in L would only repeat its lookup
function lookup_waits(): boolean;
var full: boolean;
begin
  full := order_count = order_depth;
  switch lookup.kind
  case update_operation:
    if hit_way(lookup.addr) != way_count | free_way() != way_count then
      return false;
    end;
    return any_marked() | full;
  case probe_operation:
    return full;
  case age_operation:
    if lines[lookup.target].valid & !lines[lookup.target].marked then
      return full;
    end;
    return false;
  end;
  return false;
end;

procedure lookup_step();
var w: way_or_none;
begin
  switch lookup.kind
  case update_operation:
    w := hit_way(lookup.addr);
    if w = way_count then
      w := free_way();
      if w != way_count then
        allocate_line(w, lookup.addr);
      end;
    end;
    if w != way_count then
      assert !lines[w].marked "update applied to a marked line";
      lines[w].data[lookup.number] := true;
      lookup_busy := false;
      undefine lookup;
    else
      -- a full set marks its oldest line once, then waits for the way
      if !any_marked() then
        mark_line(oldest_way(), false, 0);
      end;
    end;

  case probe_operation:
    w := hit_way(lookup.addr);
    if w != way_count then
      mark_line(w, true, lookup.expect);
    else
      push_item(miss_item, 0, lookup.addr, true, lookup.expect);
    end;
    lookup_busy := false;
    undefine lookup;

  case age_operation:
    -- the line may have been marked, or freed, since the tag unit raised the mark
    if lines[lookup.target].valid & !lines[lookup.target].marked then
      mark_line(lookup.target, false, 0);
    end;
    lookup_busy := false;
    undefine lookup;
  end;
end;

-- west side

ruleset a: address do
  rule "accept update"
    !lookup_busy & !age_pending & updates_left > 0 & accepted[a] < sequence_limit
  ==>
  begin
    lookup_busy := true;
    lookup.kind := update_operation;
    lookup.addr := a;
    lookup.number := accepted[a];
    accepted[a] := accepted[a] + 1;
    updates_left := updates_left - 1;
  end;

  rule "accept probe"
    !lookup_busy & !age_pending & probes_left > 0
  ==>
  begin
    lookup_busy := true;
    lookup.kind := probe_operation;
    lookup.addr := a;
    lookup.expect := accepted[a];
    probes_left := probes_left - 1;
  end;
end;

-- age marks

ruleset w: way do
  rule "age threshold passed"
    age_enable & !age_pending & lines[w].valid & !lines[w].marked
  ==>
  begin
    age_pending := true;
    age_target := w;
  end;
end;

rule "age mark enters L"
  age_pending & !lookup_busy
==>
begin
  lookup_busy := true;
  lookup.kind := age_operation;
  lookup.target := age_target;
  age_pending := false;
  undefine age_target;
end;

rule "L lookup"
  lookup_busy & !reading & !lookup_waits()
==>
begin
  lookup_step();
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
  return lookup_busy | age_pending | order_count > 0 | reading | grant_pending | staging_count > 0
    | exists w: way do lines[w].valid & (lines[w].marked | age_enable) end;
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
    for w: way do
      lines[w].valid := false;
    end;
    lookup_busy := false;
    undefine lookup;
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
  forall a: address do
    forall v: way do
      forall w: way do
        (v != w & lines[v].valid & lines[w].valid & !lines[v].marked & !lines[w].marked)
          -> lines[v].addr != a | lines[w].addr != a
      end
    end
  end;

invariant "every accepted update drained when quiescent"
  pending_work() | (exists w: way do lines[w].valid end) | forall a: address do drained[a] = accepted[a] end;

const
  way_count: 2;
  set_count: 2;
  address_count: 4;
  beat_count: 2;
  sequence_limit: 3;
  update_budget: 4;
  probe_budget: 1;
  order_depth: 2;
  staging_depth: 2;

type
  entry: 0..set_count * way_count - 1;
  entry_or_none: 0..set_count * way_count;
  set_number: 0..set_count - 1;
  rank_number: 0..way_count - 1;
  address: 0..address_count - 1;
  sequence: 0..sequence_limit - 1;
  sequence_count: 0..sequence_limit;
  beat_number: 0..beat_count - 1;
  order_number: 0..order_depth + staging_depth;
  opcode_value: 0..1;

  write_kind: enum { first_write, add_write, max_write };

  term: record
    number: sequence;
    kind: write_kind;
  end;

  -- the lane's value as the list of updates folded into it, in the order of their writes
  lane_value: record
    count: sequence_count;
    terms: array [sequence] of term;
  end;

  line_entry: record
    valid: boolean;
    marked: boolean;
    addr: address;
    opcode: opcode_value;
    rank: rank_number;
    lane: lane_value;
  end;

  operation_kind: enum { update_operation, probe_operation };

  -- changed is set once an update has marked its own line for an opcode change
  operation: record
    kind: operation_kind;
    addr: address;
    number: sequence;
    opcode: opcode_value;
    changed: boolean;
    expect: sequence_count;
  end;

  item_kind: enum { line_item, miss_item };
  item_cause: enum { victim_cause, probe_cause, change_cause, age_cause };
  item_source: enum { head_source, park_source, age_source };

  drain_item: record
    kind: item_kind;
    cause: item_cause;
    target: entry;
    addr: address;
    expect: sequence_count;
    order: order_number;
  end;

  drain_beat: record
    addr: address;
    sector: beat_number;
    last: boolean;
    cause: item_cause;
    present: boolean;
    opcode: opcode_value;
    lane: lane_value;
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
  east_sector: beat_number;
  update_opcode: array [address] of array [sequence] of opcode_value;
  updates_left: 0..update_budget;
  probes_left: 0..probe_budget;
  items_out: order_number;
  lookup_items: 0..order_depth;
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

-- an update that changed the opcode creates no second item
procedure push_item(kind: item_kind; cause: item_cause; target: entry; a: address; expect: sequence_count;
                    source: item_source);
begin
  assert order_count < order_depth "drain item pushed into a full drain-order queue";
  switch source
  case head_source:
    if head.kind = update_operation then
      if head.changed then
        error "update that changed the opcode creates a second drain item";
      end;
    end;
    lookup_items := lookup_items + 1;
  case park_source:
    if park.changed then
      error "update that changed the opcode creates a second drain item";
    end;
  end;

  order_queue[order_count].kind := kind;
  order_queue[order_count].cause := cause;
  order_queue[order_count].addr := a;
  order_queue[order_count].order := items_out;
  if kind = line_item then
    order_queue[order_count].target := target;
  end;
  if cause = probe_cause | cause = change_cause then
    order_queue[order_count].expect := expect;
  end;
  order_count := order_count + 1;
  items_out := items_out + 1;
end;

procedure mark_line(e: entry; cause: item_cause; expect: sequence_count; source: item_source);
begin
  assert lines[e].valid & !lines[e].marked "mark of a line that is not valid and unmarked";
  lines[e].marked := true;
  push_item(line_item, cause, e, lines[e].addr, expect, source);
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

procedure allocate_line(e: entry; a: address; opcode: opcode_value);
begin
  lines[e].rank := valid_lines(line_set(e));
  lines[e].valid := true;
  lines[e].marked := false;
  lines[e].addr := a;
  lines[e].opcode := opcode;
  lines[e].lane.count := 0;
  undefine lines[e].lane.terms;
end;

function fold_kind(opcode: opcode_value): write_kind;
begin
  if opcode = 0 then
    return add_write;
  end;
  return max_write;
end;

-- the adder lanes take the operation from the line's opcode, not from the update's
procedure write_update(e: entry; op: operation);
var n: sequence_count;
begin
  assert lines[e].valid & !lines[e].marked "update applied to a line that is not open";
  assert lines[e].addr = op.addr "update applied to a line of another address";
  n := lines[e].lane.count;
  assert n < sequence_limit "line holds more updates than its address has";
  lines[e].lane.terms[n].number := op.number;
  if n = 0 then
    lines[e].lane.terms[n].kind := first_write;
  else
    lines[e].lane.terms[n].kind := fold_kind(lines[e].opcode);
  end;
  lines[e].lane.count := n + 1;
end;

-- a full set marks its oldest line once
procedure mark_victim(s: set_number; source: item_source);
begin
  if !any_marked(s) & !order_full() then
    mark_line(oldest_entry(s), victim_cause, 0, source);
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
var
  s: set_number;
  e: entry_or_none;
begin
  if head_held() then
    return true;
  end;
  switch head.kind
  case update_operation:
    s := set_of(head.addr);
    e := hit_entry(head.addr);
    if e != set_count * way_count then
      return lines[e].opcode != head.opcode & order_full();
    end;
    if free_entry(s) != set_count * way_count then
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
    e := hit_entry(head.addr);
    if e != set_count * way_count then
      if lines[e].opcode = head.opcode then
        write_update(e, head);
        head_valid := false;
        undefine head;
      else
        -- the update marks its own line like a victim and stays at the head
        mark_line(e, change_cause, head.number, head_source);
        head.changed := true;
      end;
      return;
    end;

    e := free_entry(s);
    if e != set_count * way_count then
      allocate_line(e, head.addr, head.opcode);
      write_update(e, head);
      head_valid := false;
      undefine head;
      return;
    end;

    parking := !park_valid & (any_marked(s) | !order_full());
    mark_victim(s, head_source);
    if parking then
      park_valid := true;
      park_free := false;
      park := head;
      head_valid := false;
      undefine head;
    end;

  case probe_operation:
    e := hit_entry(head.addr);
    if e != set_count * way_count then
      mark_line(e, probe_cause, head.expect, head_source);
    else
      push_item(miss_item, probe_cause, 0, head.addr, head.expect, head_source);
    end;
    head_valid := false;
    undefine head;
  end;
end;

-- west side

-- swapping the two opcodes of one address changes no outcome, so the first update of an
-- address always carries 0 and only the later ones choose
ruleset a: address; opcode: opcode_value do
  rule "accept update"
    !head_valid & updates_left > 0 & accepted[a] < sequence_limit & (accepted[a] > 0 | opcode = 0)
  ==>
  begin
    head_valid := true;
    head.kind := update_operation;
    head.addr := a;
    head.number := accepted[a];
    head.opcode := opcode;
    head.changed := false;
    update_opcode[a][accepted[a]] := opcode;
    accepted[a] := accepted[a] + 1;
    updates_left := updates_left - 1;
  end;
end;

ruleset a: address do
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
    mark_line(age_target, age_cause, 0, age_source);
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
    allocate_line(e, park.addr, park.opcode);
    write_update(e, park);
  else
    mark_victim(set_of(park.addr), park_source);
  end;
  park_valid := false;
  park_free := false;
  undefine park;
end;

rule "head in L"
  head_valid & !reading & !park_free & !head_waits()
==>
begin
  lookup_items := 0;
  head_step();
  if lookup_items > 1 then
    error "one lookup creates two drain items";
  end;
  undefine lookup_items;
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

-- every beat carries the line's lane and opcode, the item's fields go on the last beat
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
  beat.sector := read_beat;
  beat.cause := item.cause;

  if item.kind = line_item then
    last := read_beat = beat_count - 1;
    beat.present := true;
    beat.opcode := lines[item.target].opcode;
    beat.lane := lines[item.target].lane;
  else
    last := true;
    beat.present := false;
    beat.opcode := 0;
    beat.lane.count := 0;
  end;

  beat.last := last;
  if last then
    beat.order := item.order;
    if item.cause = probe_cause | item.cause = change_cause then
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
  first: sequence_count;
  next: sequence_count;
  number: sequence;
begin
  beat := staging[0];
  for i: 0..staging_depth * beat_count - 2 do
    staging[i] := staging[i + 1];
  end;
  undefine staging[staging_depth * beat_count - 1];
  staging_count := staging_count - 1;

  if beat.sector != east_sector then
    error "beat out of sector order";
  end;
  if beat.last then
    east_sector := 0;
  else
    east_sector := east_sector + 1;
  end;

  -- each sector's lane must be the fold, by the line's opcode, of the next run of its address
  first := drained[beat.addr];
  next := first;
  for i: sequence do
    if i < beat.lane.count then
      number := beat.lane.terms[i].number;
      if number != next then
        error "drained lane is not the fold of the next contiguous run of its address";
      end;
      if update_opcode[beat.addr][number] != beat.opcode then
        error "drained lane holds an update of the other opcode";
      end;
      if i = 0 & beat.lane.terms[i].kind != first_write then
        error "first update of a line not taken as its first write";
      end;
      if i > 0 & beat.lane.terms[i].kind != fold_kind(beat.opcode) then
        error "drained lane folded by the other opcode";
      end;
      next := next + 1;
    end;
  end;
  if beat.present & next = first then
    error "drained line carries no update";
  end;
  if !beat.present & beat.opcode != 0 then
    error "probe-miss reply with an opcode other than 0";
  end;

  -- the run moves on once the last sector has left, and every sector before it was checked against it
  if beat.last then
    drained[beat.addr] := next;

    -- order numbers count the items still ahead, so states that differ only in how many items
    -- have left are one state
    if beat.order != 0 then
      error "drain item left out of marking order";
    end;
    items_out := items_out - 1;
    for i: 0..order_depth - 1 do
      if i < order_count then
        order_queue[i].order := order_queue[i].order - 1;
      end;
    end;
    for i: 0..staging_depth * beat_count - 1 do
      if i < staging_count & staging[i].last then
        staging[i].order := staging[i].order - 1;
      end;
    end;

    -- a probe reply holds exactly the updates accepted before the probe, here or in earlier drains
    if beat.cause = probe_cause & next < beat.expect then
      error "probe reply left before an update accepted ahead of the probe";
    end;
    if beat.cause = probe_cause & next > beat.expect then
      error "probe reply holds an update accepted after the probe";
    end;

    -- the old line holds every update before the one that changed the opcode, and none after it
    if beat.cause = change_cause then
      if next != beat.expect then
        error "opcode-change drain does not end at the update that changed the opcode";
      end;
      if update_opcode[beat.addr][beat.expect] = beat.opcode then
        error "opcode-change drain caused by an update of the same opcode";
      end;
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
    undefine lookup_items;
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
    undefine update_opcode;
    for a: address do
      accepted[a] := 0;
      drained[a] := 0;
    end;
    east_sector := 0;
    updates_left := update_budget;
    probes_left := probe_budget;
    items_out := 0;
    idle_phase := false;
  end;
end;

-- properties

invariant "one open line per address"
  forall v: entry do
    forall e: entry do
      (v != e & lines[v].valid & lines[e].valid & !lines[v].marked & !lines[e].marked)
        -> lines[v].addr != lines[e].addr
    end
  end;

invariant "every accepted update drained when quiescent"
  pending_work() | (exists e: entry do lines[e].valid end)
    | forall a: address do drained[a] = accepted[a] end;

invariant "a line never mixes opcodes"
  forall e: entry do
    lines[e].valid
      -> forall i: sequence do
           i < lines[e].lane.count -> update_opcode[lines[e].addr][lines[e].lane.terms[i].number] = lines[e].opcode
         end
  end;

-- the changing update opens its line only after the old one is marked, so it never finds it open
invariant "update that changed the opcode has no open line"
  (head_valid & head.kind = update_operation & head.changed -> hit_entry(head.addr) = set_count * way_count)
    & (park_valid & park.changed -> hit_entry(park.addr) = set_count * way_count);

invariant "parked miss has no line"
  park_valid -> hit_entry(park.addr) = set_count * way_count;

-- the single free flag stands for the free-way state of the parked set
invariant "parked set full until one of its lines drains"
  park_valid
    -> park_free = (free_entry(set_of(park.addr)) != set_count * way_count)
       & (park_free | any_marked(set_of(park.addr)));

-- cases that must be reached, each an error when it is not

cover "update that changed the opcode parked"
  park_valid & park.changed;

cover "update that changed the opcode waits behind a parked miss"
  head_valid & head.kind = update_operation & head.changed & park_valid;

cover "second opcode change of one address"
  exists a: address do
    accepted[a] = 3 & update_opcode[a][0] != update_opcode[a][1] & update_opcode[a][1] != update_opcode[a][2]
      & drained[a] = 2
  end;

cover "probe between two opcodes replies with the earlier line"
  exists i: 0..staging_depth * beat_count - 1 do
    i < staging_count & staging[i].last & staging[i].cause = probe_cause & staging[i].present
      & accepted[staging[i].addr] > staging[i].expect
      & update_opcode[staging[i].addr][staging[i].expect] != staging[i].opcode
  end;

cover "probe after an opcode change replies with the new line"
  exists i: 0..staging_depth * beat_count - 1 do
    i < staging_count & staging[i].last & staging[i].cause = probe_cause & staging[i].present
      & staging[i].lane.terms[0].number > 0
      & update_opcode[staging[i].addr][staging[i].lane.terms[0].number - 1] != staging[i].opcode
  end;

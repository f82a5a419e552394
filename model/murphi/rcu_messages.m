const
  near_ways: 2;
  entry_count: 3;
  set_count: 2;
  address_count: 5;
  beat_count: 2;
  sequence_limit: 2;
  update_budget: 4;
  filled_budget: 3;
  probe_budget: 2;
  order_depth: 3;
  staging_depth: 2;
  order_modulus: 8;
  park_count: 3;
  follow_depth: 2;
  place_limit: 7;

type
  entry: 0..entry_count - 1;
  entry_or_none: 0..entry_count;
  set_number: 0..set_count - 1;
  rank_number: 0..near_ways - 1;
  address: scalarset(address_count);
  sequence: 0..sequence_limit - 1;
  sequence_count: 0..sequence_limit;
  beat_number: 0..beat_count - 1;
  order_number: 0..order_modulus - 1;
  place: 0..place_limit;
  line_data: array [sequence] of boolean;

  -- last is the acceptance place of the latest update written to the line
  line_entry: record
    valid: boolean;
    marked: boolean;
    addr: address;
    rank: rank_number;
    data: line_data;
    last: place;
  end;

  operation_kind: enum { update_operation, probe_operation };

  operation: record
    kind: operation_kind;
    addr: address;
    number: sequence;
    expect: sequence_count;
    place: place;
  end;

  park_number: 0..park_count - 1;
  park_or_none: 0..park_count;
  park_rank: 0..park_count - 1;
  follower_count: 0..follow_depth;
  follower_index: 0..follow_depth - 1;

  -- a park keeps its line address while its followers remain
  -- rank orders the pending parks, 0 the oldest
  park_entry: record
    pending: boolean;
    armed: boolean;
    rank: park_rank;
    addr: address;
    miss: operation;
    followers: follower_count;
    follow: array [follower_index] of operation;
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
  address_set: array [address] of set_number;
  lines: array [entry] of line_entry;

  head_valid: boolean;
  head: operation;

  parks: array [park_number] of park_entry;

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
  item_place: place;
  idle_phase: boolean;

-- address map

-- three addresses share set 0, which has two ways, and two share set 1, which has one
-- the addresses are a scalarset and the map is state, so that states which differ only by a renaming of
-- addresses are explored once
function set_of(a: address): set_number;
begin
  return address_set[a];
end;

function line_set(e: entry): set_number;
begin
  if e < near_ways then
    return 0;
  end;
  return 1;
end;

-- tag lookup

function hit_entry(a: address): entry_or_none;
begin
  for e: entry do
    if line_set(e) = set_of(a) & lines[e].valid & !lines[e].marked & lines[e].addr = a then
      return e;
    end;
  end;
  return entry_count;
end;

function free_entry(s: set_number): entry_or_none;
begin
  for e: entry do
    if line_set(e) = s & !lines[e].valid then
      return e;
    end;
  end;
  return entry_count;
end;

function valid_lines(s: set_number): 0..near_ways;
var n: 0..near_ways;
begin
  n := 0;
  for e: entry do
    if line_set(e) = s & lines[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_ways(s: set_number): 0..near_ways;
var n: 0..near_ways;
begin
  n := 0;
  for e: entry do
    if line_set(e) = s & !lines[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function marked_lines(s: set_number): 0..near_ways;
var n: 0..near_ways;
begin
  n := 0;
  for e: entry do
    if line_set(e) = s & lines[e].valid & lines[e].marked then
      n := n + 1;
    end;
  end;
  return n;
end;

-- rank 0 is the oldest line of its set
function victim_entry(s: set_number): entry_or_none;
var best: entry_or_none;
begin
  best := entry_count;
  for e: entry do
    if line_set(e) = s & lines[e].valid & !lines[e].marked then
      if best = entry_count then
        best := e;
      elsif lines[e].rank < lines[best].rank then
        best := e;
      end;
    end;
  end;
  return best;
end;

function order_full(): boolean;
begin
  return order_count = order_depth;
end;

-- acceptance places

-- a probe in a follower list was accepted before the main head and before every request that joined a list
-- after it, so only the places of these probes are kept exactly, as odd numbers, and every other place only
-- as the even number of probes ahead of it

function probes_before(p: place): place;
var n: place;
begin
  n := 0;
  for k: park_number do
    for i: follower_index do
      if i < parks[k].followers & parks[k].follow[i].kind = probe_operation & parks[k].follow[i].place < p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- the main head comes after every place in the state
function head_place(): place;
begin
  return 2 * probes_before(place_limit) + 1;
end;

-- a drain item stands at the place of the request that creates it, and an age item right after the latest
-- update in its line, so item places must rise
procedure place_item(p: place);
begin
  if p <= item_place then
    error "drain item created out of acceptance order";
  end;
  item_place := p;
end;

procedure compress_places();
var
  item_next: place;
  last_next: array [entry] of place;
  miss_next: array [park_number] of place;
  follow_next: array [park_number] of array [follower_index] of place;
begin
  item_next := 2 * probes_before(item_place);
  for e: entry do
    if lines[e].valid then
      last_next[e] := 2 * probes_before(lines[e].last);
    end;
  end;
  for k: park_number do
    if parks[k].pending then
      miss_next[k] := 2 * probes_before(parks[k].miss.place);
    end;
    for i: follower_index do
      if i < parks[k].followers then
        if parks[k].follow[i].kind = probe_operation then
          follow_next[k][i] := 2 * probes_before(parks[k].follow[i].place) + 1;
        else
          follow_next[k][i] := 2 * probes_before(parks[k].follow[i].place);
        end;
      end;
    end;
  end;

  item_place := item_next;
  for e: entry do
    if lines[e].valid then
      lines[e].last := last_next[e];
    end;
  end;
  for k: park_number do
    if parks[k].pending then
      parks[k].miss.place := miss_next[k];
    end;
    for i: follower_index do
      if i < parks[k].followers then
        parks[k].follow[i].place := follow_next[k][i];
      end;
    end;
  end;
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

procedure write_update(e: entry; op: operation);
begin
  assert lines[e].valid & !lines[e].marked "update applied to a line that is not open";
  assert lines[e].addr = op.addr "update applied to a line of another address";
  lines[e].data[op.number] := true;
  lines[e].last := op.place;
end;

-- a probe marks its open line or creates a one-beat reply
procedure probe_lookup(op: operation);
var e: entry_or_none;
begin
  place_item(op.place);
  e := hit_entry(op.addr);
  if e != entry_count then
    mark_line(e, true, op.expect);
  else
    push_item(miss_item, 0, op.addr, true, op.expect);
  end;
end;

-- parks

function park_active(k: park_number): boolean;
begin
  return parks[k].pending | parks[k].followers > 0;
end;

function park_ready(k: park_number): boolean;
begin
  return parks[k].pending & parks[k].armed;
end;

function list_ready(k: park_number): boolean;
begin
  return !parks[k].pending & parks[k].followers > 0;
end;

-- a probe is the last follower of its list
function list_closed(k: park_number): boolean;
begin
  return parks[k].followers > 0 & parks[k].follow[parks[k].followers - 1].kind = probe_operation;
end;

-- while a probe waits in a list no other drain item is created
function fence(): boolean;
begin
  return exists k: park_number do list_closed(k) end;
end;

function any_park_ready(): boolean;
begin
  return exists k: park_number do park_ready(k) end;
end;

function any_list_ready(): boolean;
begin
  return exists k: park_number do list_ready(k) end;
end;

function pending_parks(s: set_number): 0..park_count;
var n: 0..park_count;
begin
  n := 0;
  for k: park_number do
    if parks[k].pending & set_of(parks[k].addr) = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function all_pending(): 0..park_count;
var n: 0..park_count;
begin
  n := 0;
  for k: park_number do
    if parks[k].pending then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_park(): park_or_none;
begin
  for k: park_number do
    if !park_active(k) then
      return k;
    end;
  end;
  return park_count;
end;

function matching_park(a: address): park_or_none;
begin
  for k: park_number do
    if park_active(k) & parks[k].addr = a then
      return k;
    end;
  end;
  return park_count;
end;

-- of several ready parks the oldest goes first
function picked_park(): park_number;
var best: park_or_none;
begin
  best := park_count;
  for k: park_number do
    if park_ready(k) then
      if best = park_count then
        best := k;
      elsif parks[k].rank < parks[best].rank then
        best := k;
      end;
    end;
  end;
  return best;
end;

function picked_list(): park_number;
begin
  for k: park_number do
    if list_ready(k) then
      return k;
    end;
  end;
  return 0;
end;

procedure clear_park(k: park_number);
begin
  undefine parks[k];
  parks[k].pending := false;
  parks[k].followers := 0;
end;

-- a full-set miss marks a victim unless its set holds a marked line more than it has pending parks
function victim_needed(s: set_number): boolean;
begin
  return marked_lines(s) <= pending_parks(s);
end;

-- the model's sets have fewer ways than there are parks, so a miss that must mark may find every line of its
-- set marked, which the design's four ways rule out, and it then waits as without a free park
function park_possible(s: set_number): boolean;
begin
  if free_park() = park_count then
    return false;
  end;
  if !victim_needed(s) then
    return true;
  end;
  return !order_full() & !fence() & victim_entry(s) != entry_count;
end;

-- a line of a set opens only when no older miss of the set is still parked
procedure check_open_order(s: set_number; opener: park_or_none);
begin
  for k: park_number do
    if k != opener & parks[k].pending & set_of(parks[k].addr) = s then
      if opener = park_count then
        error "line opened ahead of an earlier miss of its set";
      elsif parks[k].rank < parks[opener].rank then
        error "line opened ahead of an earlier miss of its set";
      end;
    end;
  end;
end;

-- queue head in L

function may_follow(k: park_number): boolean;
begin
  if parks[k].followers = follow_depth | list_closed(k) then
    return false;
  end;
  return head.kind = update_operation | !fence();
end;

-- true when the head would only repeat its lookup
function head_waits(): boolean;
var
  s: set_number;
  k: park_or_none;
begin
  k := matching_park(head.addr);
  if k != park_count then
    return !may_follow(k);
  end;
  switch head.kind
  case update_operation:
    s := set_of(head.addr);
    if hit_entry(head.addr) != entry_count | free_entry(s) != entry_count then
      return false;
    end;
    return !park_possible(s);
  case probe_operation:
    return order_full() | fence();
  end;
  return false;
end;

procedure head_step();
var
  e: entry_or_none;
  s: set_number;
  k: park_or_none;
begin
  head.place := head_place();

  -- an update or a probe of an active park's line follows the park
  k := matching_park(head.addr);
  if k != park_count then
    parks[k].follow[parks[k].followers] := head;
    parks[k].followers := parks[k].followers + 1;
    head_valid := false;
    undefine head;
    return;
  end;

  switch head.kind
  case update_operation:
    s := set_of(head.addr);
    e := hit_entry(head.addr);
    if e != entry_count then
      write_update(e, head);
      head_valid := false;
      undefine head;
      return;
    end;

    e := free_entry(s);
    if e != entry_count then
      check_open_order(s, park_count);
      allocate_line(e, head.addr);
      write_update(e, head);
      head_valid := false;
      undefine head;
      return;
    end;

    k := free_park();
    if victim_needed(s) then
      place_item(head.place);
      mark_line(victim_entry(s), false, 0);
    end;
    parks[k].rank := all_pending();
    parks[k].pending := true;
    parks[k].armed := false;
    parks[k].addr := head.addr;
    parks[k].miss := head;
    head_valid := false;
    undefine head;

  case probe_operation:
    probe_lookup(head);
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
-- no line is marked for age while followers wait for their new line or a probe waits in a list
rule "age mark in L"
  age_pending & !reading & !any_list_ready() & !fence()
    & !(lines[age_target].valid & !lines[age_target].marked & order_full())
==>
begin
  if lines[age_target].valid & !lines[age_target].marked then
    if lines[age_target].last > item_place then
      item_place := lines[age_target].last;
    end;
    mark_line(age_target, false, 0);
  end;
  age_pending := false;
  undefine age_target;
  compress_places();
end;

-- parks, followers and queue head

-- a ready park goes ahead of everything but drain reads, the oldest first
ruleset k: park_number do
  rule "parked miss in L"
    park_ready(k) & !reading & picked_park() = k
  ==>
  var
    e: entry_or_none;
    s: set_number;
  begin
    s := set_of(parks[k].addr);
    assert hit_entry(parks[k].addr) = entry_count "parked miss hits a line";
    e := free_entry(s);
    if e = entry_count then
      parks[k].armed := false;
    else
      check_open_order(s, k);
      allocate_line(e, parks[k].addr);
      write_update(e, parks[k].miss);
      for other: park_number do
        if parks[other].pending & parks[other].rank > parks[k].rank then
          parks[other].rank := parks[other].rank - 1;
        end;
        if other != k & parks[other].pending & set_of(parks[other].addr) = s then
          parks[other].armed := true;
        end;
      end;
      parks[k].pending := false;
      undefine parks[k].armed;
      undefine parks[k].rank;
      undefine parks[k].miss;
      if parks[k].followers = 0 then
        clear_park(k);
      end;
    end;
    compress_places();
  end;

  -- followers go right after their park has taken its way, list 0 first
  -- a probe at the head of its list waits while the drain-order queue is full
  rule "follower in L"
    list_ready(k) & !reading & !any_park_ready() & picked_list() = k
      & !(parks[k].follow[0].kind = probe_operation & order_full())
  ==>
  var e: entry_or_none;
  begin
    if parks[k].follow[0].kind = probe_operation then
      probe_lookup(parks[k].follow[0]);
    else
      e := hit_entry(parks[k].addr);
      if e = entry_count then
        error "follower misses its park's line";
      end;
      write_update(e, parks[k].follow[0]);
    end;
    for i: follower_index do
      if i + 1 < parks[k].followers then
        parks[k].follow[i] := parks[k].follow[i + 1];
      else
        undefine parks[k].follow[i];
      end;
    end;
    parks[k].followers := parks[k].followers - 1;
    if parks[k].followers = 0 then
      clear_park(k);
    end;
    compress_places();
  end;
end;

rule "head in L"
  head_valid & !reading & !any_park_ready() & !any_list_ready() & !head_waits()
==>
begin
  head_step();
  compress_places();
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
  s: set_number;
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

  -- a drain that ends arms the pending parks of its own set
  if last then
    if item.kind = line_item then
      s := line_set(item.target);
      free_line(item.target);
      for k: park_number do
        if parks[k].pending & set_of(parks[k].addr) = s then
          parks[k].armed := true;
        end;
      end;
    end;
    for i: 0..order_depth - 2 do
      order_queue[i] := order_queue[i + 1];
    end;
    undefine order_queue[order_depth - 1];
    order_count := order_count - 1;
    reading := false;
    undefine read_beat;
    compress_places();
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

    -- a probe reply holds exactly the updates accepted before the probe, here or in earlier drains
    if beat.probe & next < beat.expect then
      error "probe reply left before an update accepted ahead of the probe";
    end;
    if beat.probe & next > beat.expect then
      error "probe reply holds an update accepted after the probe";
    end;

    staging_reserved := staging_reserved - 1;
  end;
end;

-- quiescence

function pending_work(): boolean;
begin
  return head_valid | (exists k: park_number do park_active(k) end) | age_pending | order_count > 0 | reading | grant_pending | staging_count > 0
    | exists e: entry do lines[e].valid & (lines[e].marked | age_enable) end;
end;

rule "idle"
  !pending_work() & updates_left = 0 & probes_left = 0
==>
begin
  idle_phase := !idle_phase;
end;

-- a settled line holds update 0 of its address
procedure settle_line(e: entry; a: address);
begin
  allocate_line(e, a);
  lines[e].data[0] := true;
  lines[e].last := 0;
  accepted[a] := 1;
end;

-- either an empty bank, or both sets full of settled lines with update 0 each, the older first
-- the full bank is explored with age marks disabled only, which keeps the state space within the time limit
ruleset enable: boolean; filled: boolean; far: address do
  startstate
  var
    way: 0..near_ways;
    far_way: 0..1;
    second: boolean;
  begin
    age_enable := enable & !filled;
    second := false;
    for a: address do
      if a = far then
        address_set[a] := 1;
      elsif !second then
        address_set[a] := 1;
        second := true;
      else
        address_set[a] := 0;
      end;
    end;
    undefine lines;
    for e: entry do
      lines[e].valid := false;
    end;
    for a: address do
      accepted[a] := 0;
      drained[a] := 0;
    end;
    updates_left := update_budget;

    if filled then
      way := 0;
      far_way := 0;
      for a: address do
        if address_set[a] = 0 & way < near_ways then
          settle_line(way, a);
          way := way + 1;
        elsif address_set[a] = 1 & far_way = 0 then
          settle_line(near_ways, a);
          far_way := 1;
        end;
      end;
      updates_left := filled_budget;
    end;

    head_valid := false;
    undefine head;
    for k: park_number do
      clear_park(k);
    end;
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
    probes_left := probe_budget;
    marked_total := 0;
    left_total := 0;
    item_place := 0;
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

invariant "active parks hold different line addresses"
  forall j: park_number do
    forall k: park_number do
      (j != k & park_active(j) & park_active(k)) -> parks[j].addr != parks[k].addr
    end
  end;

invariant "pending park has no line"
  forall k: park_number do
    parks[k].pending -> hit_entry(parks[k].addr) = entry_count
  end;

invariant "followers of an opened park have its line"
  forall k: park_number do
    list_ready(k) -> hit_entry(parks[k].addr) != entry_count
  end;

-- the free ways and marked lines of a set cover its pending parks, so a park never needs a victim of its own
invariant "pending parks of a set covered by its marked lines and free ways"
  forall s: set_number do
    pending_parks(s) <= marked_lines(s) + free_ways(s)
  end;

invariant "pending park of a set with a free way is armed"
  forall k: park_number do
    (parks[k].pending & free_entry(set_of(parks[k].addr)) != entry_count) -> parks[k].armed
  end;

-- a probe closes its list, and only one probe waits in the lists
invariant "a probe is the last follower of its list"
  forall k: park_number do
    forall i: follower_index do
      (i + 1 < parks[k].followers) -> parks[k].follow[i].kind = update_operation
    end
  end;

invariant "one probe in the follower lists"
  forall j: park_number do
    forall k: park_number do
      (j != k & list_closed(j)) -> !list_closed(k)
    end
  end;

-- cases that must be reached, each an error when it is not

cover "two parks pending in one set"
  exists j: park_number do
    exists k: park_number do
      j != k & parks[j].pending & parks[k].pending & set_of(parks[j].addr) = set_of(parks[k].addr)
    end
  end;

cover "three parks pending"
  all_pending() = park_count;

cover "two ready parks"
  exists j: park_number do
    exists k: park_number do
      j != k & park_ready(j) & park_ready(k)
    end
  end;

cover "follower waits for a park"
  exists k: park_number do parks[k].pending & parks[k].followers > 0 end;

cover "probe waits for a park"
  head_valid & head.kind = probe_operation & matching_park(head.addr) != park_count;

cover "probe follows a pending park"
  exists k: park_number do parks[k].pending & list_closed(k) end;

cover "probe follows an update follower"
  exists k: park_number do parks[k].followers = 2 & list_closed(k) end;

cover "update waits at the main head for a closed list"
  head_valid & head.kind = update_operation & matching_park(head.addr) != park_count
    & list_closed(matching_park(head.addr));

cover "probe waits at the main head for the fence"
  head_valid & head.kind = probe_operation & fence()
    & (matching_park(head.addr) = park_count | !list_closed(matching_park(head.addr)));

cover "full-set miss that must mark waits for the fence"
  head_valid & head.kind = update_operation & fence() & matching_park(head.addr) = park_count
    & hit_entry(head.addr) = entry_count & free_entry(set_of(head.addr)) = entry_count
    & victim_needed(set_of(head.addr)) & free_park() != park_count;

cover "probe follower at the head of its ready list"
  exists k: park_number do list_ready(k) & parks[k].follow[0].kind = probe_operation end;

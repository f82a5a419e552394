const
  near_ways: 2;
  entry_count: 3;
  set_count: 2;
  address_count: 5;
  sector_count: 2;
  update_budget: 3;
  filled_budget: 3;
  filled_age_budget: 2;
  update_limit: 6;
  other_budget: 1;
  probe_budget: 1;
  order_depth: 3;
  grant_spacing: 4;
  park_count: 3;
  follow_depth: 2;

type
  entry: 0..entry_count - 1;
  entry_or_none: 0..entry_count;
  set_number: 0..set_count - 1;
  rank_number: 0..near_ways - 1;
  address: scalarset(address_count);
  sector: 0..sector_count - 1;
  opcode: 0..1;
  count: 0..update_limit;
  spacing: 0..grant_spacing - 1;
  park_number: 0..park_count - 1;
  park_or_none: 0..park_count;
  park_rank: 0..park_count - 1;
  follower_count: 0..follow_depth;
  follower_index: 0..follow_depth - 1;

  line_entry: record
    valid: boolean;
    marked: boolean;
    addr: address;
    opcode: opcode;
    rank: rank_number;
    written: array [sector] of boolean;
    applied: array [sector] of count;
  end;

  operation_kind: enum { update_operation, probe_operation };

  operation: record
    kind: operation_kind;
    addr: address;
    sector: sector;
    opcode: opcode;
  end;

  -- a follower is an update or a probe of its park's line, so the list keeps its kind and sector only
  -- follow_opcode and rank are checker state, the opcode that stays in the request's queue slot and the
  -- order of the pending parks, 0 the oldest
  park_entry: record
    pending: boolean;
    armed: boolean;
    rank: park_rank;
    addr: address;
    sector: sector;
    opcode: opcode;
    followers: follower_count;
    follow_probe: array [follower_index] of boolean;
    follow_sector: array [follower_index] of sector;
    follow_opcode: array [follower_index] of opcode;
  end;

  -- a drain read carries its row's lane valid bit from L, because the entry
  -- can be allocated again in the next cycle
  stage_kind: enum { update_stage, read_stage, reply_stage };

  stage: record
    busy: boolean;
    kind: stage_kind;
    target: entry;
    sector: sector;
    written: boolean;
    expect: count;
    data: count;
  end;

  item_kind: enum { line_item, miss_item };

  drain_item: record
    kind: item_kind;
    target: entry;
  end;

var
  age_enable: boolean;
  address_set: array [address] of set_number;
  lines: array [entry] of line_entry;
  rows: array [entry] of array [sector] of count;

  head_valid: boolean;
  head: operation;

  parks: array [park_number] of park_entry;

  -- older-than bits as in the RTL: 0 before 1, 0 before 2, 1 before 2
  park_older: array [0..2] of boolean;

  r_stage: stage;
  a1_stage: stage;
  a2_stage: stage;
  a3_stage: stage;
  w_stage: stage;
  w1_stage: stage;

  order_queue: array [0..order_depth - 1] of drain_item;
  order_count: 0..order_depth;
  draining: boolean;
  read_sector: sector;

  drain_request: boolean;
  unit_grant: boolean;
  bank_grant: boolean;
  grant_wait: spacing;

  -- checker state
  updates_left: 0..update_limit;
  others_left: 0..other_budget;
  probes_left: 0..probe_budget;
  accepted_total: count;
  drained_total: count;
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

-- rank 0 is the oldest line of its set
function victim_entry(s: set_number): entry_or_none;
var
  best: entry_or_none;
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
  return parks[k].followers > 0 & parks[k].follow_probe[parks[k].followers - 1];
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

-- of the ready parks the oldest goes first, by the older-than bits
function picked_park(): park_number;
begin
  if park_ready(0) & (!park_ready(1) | park_older[0]) & (!park_ready(2) | park_older[1]) then
    return 0;
  end;
  if park_ready(1) & (!park_ready(2) | park_older[2]) then
    return 1;
  end;
  return 2;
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

-- a bit is read only while both of its parks are pending, so the others are cleared to keep one state
procedure settle_older();
begin
  if !parks[0].pending | !parks[1].pending then
    park_older[0] := false;
  end;
  if !parks[0].pending | !parks[2].pending then
    park_older[1] := false;
  end;
  if !parks[1].pending | !parks[2].pending then
    park_older[2] := false;
  end;
end;

-- line table

procedure allocate_line(e: entry; a: address; op: opcode);
begin
  lines[e].rank := valid_lines(line_set(e));
  lines[e].valid := true;
  lines[e].marked := false;
  lines[e].addr := a;
  lines[e].opcode := op;
  undefine rows[e];
  for s: sector do
    lines[e].written[s] := false;
    lines[e].applied[s] := 0;
  end;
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

procedure push_item(kind: item_kind; target: entry);
begin
  assert order_count < order_depth "drain item pushed into a full drain-order queue";
  order_queue[order_count].kind := kind;
  if kind = line_item then
    order_queue[order_count].target := target;
  end;
  order_count := order_count + 1;
end;

procedure mark_line(e: entry);
begin
  assert lines[e].valid & !lines[e].marked "mark of a line that is not valid and unmarked";
  lines[e].marked := true;
  push_item(line_item, e);
end;

-- a writer of the row left L one or two cycles ago
function row_busy(e: entry; s: sector): boolean;
begin
  return (r_stage.busy & r_stage.kind = update_stage & r_stage.target = e & r_stage.sector = s)
    | (a1_stage.busy & a1_stage.kind = update_stage & a1_stage.target = e & a1_stage.sector = s);
end;

function empty_stage(): stage;
var result: stage;
begin
  undefine result;
  result.busy := false;
  return result;
end;

procedure issue_update(e: entry; s: sector; op: opcode; var next_r: stage);
begin
  assert !lines[e].marked "update applied to a marked line";
  assert lines[e].opcode = op "update applied to a line of the other opcode";
  next_r.busy := true;
  next_r.kind := update_stage;
  next_r.target := e;
  next_r.sector := s;
  next_r.written := lines[e].written[s];
  next_r.expect := lines[e].applied[s];
  lines[e].written[s] := true;
  lines[e].applied[s] := lines[e].applied[s] + 1;
end;

-- order checks in L

-- everything still parked or following was accepted before the main head
procedure check_row_order(a: address; s: sector);
begin
  for k: park_number do
    if park_active(k) & parks[k].addr = a then
      if parks[k].pending & parks[k].sector = s then
        error "update passed an earlier update of its row";
      end;
      for i: follower_index do
        if i < parks[k].followers & !parks[k].follow_probe[i] & parks[k].follow_sector[i] = s then
          error "update passed an earlier update of its row";
        end;
      end;
    end;
  end;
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

-- probes

-- a probe marks its open line or creates a one-beat reply, and waits while the drain-order queue is full
procedure probe_lookup(a: address; var popped: boolean);
var e: entry_or_none;
begin
  popped := false;
  if order_full() then
    return;
  end;
  e := hit_entry(a);
  if e != entry_count then
    mark_line(e);
  else
    push_item(miss_item, 0);
  end;
  popped := true;
end;

-- lookups in L

procedure park_lookup(k: park_number; var next_r: stage);
var
  e: entry_or_none;
  s: set_number;
begin
  s := set_of(parks[k].addr);
  assert hit_entry(parks[k].addr) = entry_count "parked miss hits a line";
  e := free_entry(s);
  if e = entry_count then
    parks[k].armed := false;
    return;
  end;

  check_open_order(s, k);
  allocate_line(e, parks[k].addr, parks[k].opcode);
  issue_update(e, parks[k].sector, parks[k].opcode, next_r);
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
  undefine parks[k].sector;
  if parks[k].followers = 0 then
    clear_park(k);
  end;
end;

procedure follower_lookup(k: park_number; var next_r: stage);
var
  e: entry_or_none;
  s: sector;
  popped: boolean;
begin
  e := hit_entry(parks[k].addr);
  if parks[k].follow_probe[0] then
    probe_lookup(parks[k].addr, popped);
    if !popped then
      return;
    end;
  else
    if e = entry_count then
      error "follower misses its park's line";
      return;
    end;
    if lines[e].opcode != parks[k].opcode then
      error "follower finds its park's line with the other opcode";
      return;
    end;

    s := parks[k].follow_sector[0];
    if row_busy(e, s) then
      return;
    end;
    issue_update(e, s, parks[k].follow_opcode[0], next_r);
  end;

  for i: follower_index do
    undefine parks[k].follow_sector[i];
    undefine parks[k].follow_opcode[i];
    if i + 1 < parks[k].followers then
      parks[k].follow_probe[i] := parks[k].follow_probe[i + 1];
      if !parks[k].follow_probe[i] then
        parks[k].follow_sector[i] := parks[k].follow_sector[i + 1];
        parks[k].follow_opcode[i] := parks[k].follow_opcode[i + 1];
      end;
    else
      undefine parks[k].follow_probe[i];
    end;
  end;
  parks[k].followers := parks[k].followers - 1;
  if parks[k].followers = 0 then
    clear_park(k);
  end;
end;

-- a full-set miss parks, and marks a victim unless its set holds a marked line more than it has pending parks
-- the model's sets have fewer ways than there are parks, so a miss that must mark may find every line of its
-- set marked, which the design's four ways rule out, and it then waits as without a free park
procedure miss_in_full_set(var popped: boolean);
var
  k: park_or_none;
  s: set_number;
  victim_needed: boolean;
begin
  s := set_of(head.addr);
  k := free_park();
  victim_needed := marked_lines(s) <= pending_parks(s);
  if k = park_count then
    return;
  end;
  if victim_needed & (order_full() | fence() | victim_entry(s) = entry_count) then
    return;
  end;

  check_row_order(head.addr, head.sector);
  if victim_needed then
    mark_line(victim_entry(s));
  end;
  switch k
  case 0:
    park_older[0] := false;
    park_older[1] := false;
  case 1:
    park_older[0] := true;
    park_older[2] := false;
  case 2:
    park_older[1] := true;
    park_older[2] := true;
  end;
  parks[k].rank := all_pending();
  parks[k].pending := true;
  parks[k].armed := false;
  parks[k].addr := head.addr;
  parks[k].sector := head.sector;
  parks[k].opcode := head.opcode;
  popped := true;
end;

procedure head_lookup(var next_r: stage; var popped: boolean);
var
  e: entry_or_none;
  s: set_number;
begin
  popped := false;
  switch head.kind
  case update_operation:
    s := set_of(head.addr);
    e := hit_entry(head.addr);
    if e != entry_count then
      if lines[e].opcode != head.opcode then
        -- the update stays at the head and misses in its next lookup
        if !order_full() & !fence() then
          mark_line(e);
        end;
      elsif !row_busy(e, head.sector) then
        check_row_order(head.addr, head.sector);
        issue_update(e, head.sector, head.opcode, next_r);
        popped := true;
      end;
    else
      e := free_entry(s);
      if e != entry_count then
        check_row_order(head.addr, head.sector);
        check_open_order(s, park_count);
        allocate_line(e, head.addr, head.opcode);
        issue_update(e, head.sector, head.opcode, next_r);
        popped := true;
      else
        miss_in_full_set(popped);
      end;
    end;

  case probe_operation:
    if !fence() then
      probe_lookup(head.addr, popped);
    end;
  end;
end;

-- the main head against the active parks
-- an update of the park's opcode follows it, and so does a probe while no other probe waits in a list, and
-- the probe closes the list
procedure main_head(var next_r: stage);
var
  k: park_or_none;
  n: follower_count;
  popped: boolean;
begin
  k := matching_park(head.addr);
  popped := false;
  if k = park_count then
    head_lookup(next_r, popped);
  elsif parks[k].followers < follow_depth & !list_closed(k) then
    n := parks[k].followers;
    if head.kind = update_operation & head.opcode = parks[k].opcode then
      parks[k].follow_probe[n] := false;
      parks[k].follow_sector[n] := head.sector;
      parks[k].follow_opcode[n] := head.opcode;
      parks[k].followers := n + 1;
      popped := true;
    elsif head.kind = probe_operation & !fence() then
      parks[k].follow_probe[n] := true;
      parks[k].followers := n + 1;
      popped := true;
    end;
  end;
  if popped then
    head_valid := false;
    undefine head;
  end;
end;

-- one clock cycle, offered comes from the queue and age from the tag unit
procedure cycle(offer: boolean; offered: operation; age: boolean; age_entry: entry; grant: boolean);
var
  next_r: stage;
  operand: count;
  item: drain_item;
  last: boolean;
begin
  next_r := empty_stage();

  -- operand select and add
  if a1_stage.busy & a1_stage.kind != reply_stage then
    if w_stage.busy & w_stage.kind = update_stage & w_stage.target = a1_stage.target & w_stage.sector = a1_stage.sector then
      operand := w_stage.data;
    elsif w1_stage.busy & w1_stage.kind = update_stage & w1_stage.target = a1_stage.target & w1_stage.sector = a1_stage.sector then
      operand := w1_stage.data;
    elsif a1_stage.written then
      if isundefined(a1_stage.data) then
        error "read of a row whose write has not reached the SRAM";
      end;
      operand := a1_stage.data;
    end;

    switch a1_stage.kind
    case update_stage:
      if a1_stage.written then
        if operand != a1_stage.expect then
          error "update added to a stale partial sum";
        end;
        a1_stage.data := operand + 1;
      else
        a1_stage.data := 1;
      end;
      assert a1_stage.data = a1_stage.expect + 1 "update lost or applied twice";
    case read_stage:
      if a1_stage.written then
        if operand != a1_stage.expect then
          error "drain read missed an earlier update";
        end;
        drained_total := drained_total + operand;
      else
        assert a1_stage.expect = 0 "unwritten lane with updates";
      end;
    end;
  end;

  -- R samples the read address before W writes, so a same-cycle write gives old data
  if r_stage.busy & r_stage.kind != reply_stage then
    if r_stage.written & !isundefined(rows[r_stage.target][r_stage.sector]) then
      r_stage.data := rows[r_stage.target][r_stage.sector];
    end;
  end;

  if w_stage.busy & w_stage.kind = update_stage then
    rows[w_stage.target][w_stage.sector] := w_stage.data;
  end;

  -- main head arrives
  if offer then
    head_valid := true;
    head := offered;
    if offered.kind = update_operation then
      accepted_total := accepted_total + 1;
      updates_left := updates_left - 1;
      if offered.opcode = 1 then
        others_left := others_left - 1;
      end;
    else
      probes_left := probes_left - 1;
    end;
  end;

  -- L priority
  if bank_grant then
    if order_count = 0 | draining then
      error "drain grant without an ungranted drain item";
    end;
    draining := true;
    read_sector := 0;
  end;

  if draining then
    item := order_queue[0];
    next_r.busy := true;
    if item.kind = line_item then
      next_r.kind := read_stage;
      next_r.target := item.target;
      next_r.sector := read_sector;
      next_r.written := lines[item.target].written[read_sector];
      next_r.expect := lines[item.target].applied[read_sector];
      last := read_sector = sector_count - 1;
    else
      next_r.kind := reply_stage;
      last := true;
    end;
    if last then
      -- a line that ends its drain arms the pending parks of its set
      if item.kind = line_item then
        for k: park_number do
          if parks[k].pending & set_of(parks[k].addr) = line_set(item.target) then
            parks[k].armed := true;
          end;
        end;
        free_line(item.target);
      end;
      for i: 0..order_depth - 2 do
        order_queue[i] := order_queue[i + 1];
      end;
      undefine order_queue[order_depth - 1];
      order_count := order_count - 1;
      draining := false;
      undefine read_sector;
    else
      read_sector := read_sector + 1;
    end;
  elsif age then
    mark_line(age_entry);
  elsif any_park_ready() then
    park_lookup(picked_park(), next_r);
  elsif any_list_ready() then
    follower_lookup(picked_list(), next_r);
  elsif head_valid then
    main_head(next_r);
  end;

  -- pipeline advance
  w1_stage := w_stage;
  w_stage := a3_stage;
  a3_stage := a2_stage;
  if a1_stage.busy & a1_stage.kind = update_stage then
    a2_stage := a1_stage;
  else
    a2_stage := empty_stage();
  end;
  a1_stage := r_stage;
  r_stage := next_r;
  settle_older();

  -- drain request and grant registers
  bank_grant := unit_grant;
  unit_grant := grant;
  if grant then
    grant_wait := grant_spacing - 1;
  elsif grant_wait > 0 then
    grant_wait := grant_wait - 1;
  end;
  drain_request := order_count > (draining ? 1 : 0);
end;

function pipeline_busy(): boolean;
begin
  return r_stage.busy | a1_stage.busy | a2_stage.busy | a3_stage.busy | w_stage.busy | w1_stage.busy;
end;

function pending_work(): boolean;
begin
  return head_valid | (exists k: park_number do park_active(k) end)
    | order_count > 0 | draining | unit_grant | bank_grant | drain_request
    | pipeline_busy() | exists e: entry do lines[e].valid & (lines[e].marked | age_enable) end;
end;

-- L has no drain read this cycle
function lookup_free(): boolean;
begin
  return !bank_grant & !draining;
end;

-- a new request is offered only when it would be the lookup candidate
function offer_free(): boolean;
begin
  return lookup_free() & !head_valid & !any_park_ready() & !any_list_ready();
end;

function grant_allowed(grant: boolean): boolean;
begin
  return !grant | (drain_request & grant_wait = 0);
end;

-- clock rules, one per kind of offer

ruleset grant: boolean do
  rule "cycle"
    grant_allowed(grant)
  ==>
  var offered: operation;
  begin
    undefine offered;
    cycle(false, offered, false, 0, grant);
  end;

  -- set 1 adds no hazard that set 0 lacks, so its addresses are updated in sector 0 only, which halves the
  -- state space
  ruleset a: address; s: sector; op: opcode do
    rule "cycle with update"
      grant_allowed(grant) & updates_left > 0 & (op = 0 | others_left > 0) & offer_free()
        & (set_of(a) = 0 | s = 0)
    ==>
    var offered: operation;
    begin
      undefine offered;
      offered.kind := update_operation;
      offered.addr := a;
      offered.sector := s;
      offered.opcode := op;
      cycle(true, offered, false, 0, grant);
    end;
  end;

  ruleset a: address do
    rule "cycle with probe"
      grant_allowed(grant) & probes_left > 0 & offer_free()
    ==>
    var offered: operation;
    begin
      undefine offered;
      offered.kind := probe_operation;
      offered.addr := a;
      cycle(true, offered, false, 0, grant);
    end;
  end;

  -- the age count and pacing are free, so a mark may take any L slot without a drain read,
  -- except while followers wait for their new line or a probe waits in a list
  ruleset e: entry do
    rule "cycle with age mark"
      grant_allowed(grant) & age_enable & lines[e].valid & !lines[e].marked & !order_full() & lookup_free()
        & !any_list_ready() & !fence()
    ==>
    var offered: operation;
    begin
      undefine offered;
      cycle(false, offered, true, e, grant);
    end;
  end;
end;

rule "idle"
  !pending_work() & updates_left = 0 & probes_left = 0
==>
begin
  idle_phase := !idle_phase;
end;

-- with age marks the full bank takes two updates only, which keeps the state space within the time limit
ruleset enable: boolean; filled: boolean; far: address do
  startstate
  var
    way: 0..near_ways;
    far_way: 0..1;
    second: boolean;
  begin
    age_enable := enable;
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
    undefine rows;
    head_valid := false;
    undefine head;
    for k: park_number do
      clear_park(k);
    end;
    for i: 0..2 do
      park_older[i] := false;
    end;
    r_stage := empty_stage();
    a1_stage := empty_stage();
    a2_stage := empty_stage();
    a3_stage := empty_stage();
    w_stage := empty_stage();
    w1_stage := empty_stage();
    undefine order_queue;
    order_count := 0;
    draining := false;
    undefine read_sector;
    drain_request := false;
    unit_grant := false;
    bank_grant := false;
    grant_wait := 0;
    updates_left := update_budget;
    others_left := other_budget;
    probes_left := probe_budget;
    accepted_total := 0;

    -- both sets full of settled lines with one update each, the older first
    if filled then
      way := 0;
      far_way := 0;
      for a: address do
        if address_set[a] = 0 & way < near_ways then
          allocate_line(way, a, 0);
          lines[way].written[0] := true;
          lines[way].applied[0] := 1;
          rows[way][0] := 1;
          way := way + 1;
        elsif address_set[a] = 1 & far_way = 0 then
          allocate_line(near_ways, a, 0);
          lines[near_ways].written[0] := true;
          lines[near_ways].applied[0] := 1;
          rows[near_ways][0] := 1;
          far_way := 1;
        end;
      end;
      updates_left := (enable ? filled_age_budget : filled_budget);
      accepted_total := entry_count;
    end;
    drained_total := 0;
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
  pending_work() | (exists e: entry do lines[e].valid end) | drained_total = accepted_total;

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
    list_ready(k)
      -> hit_entry(parks[k].addr) != entry_count
         & lines[hit_entry(parks[k].addr)].opcode = parks[k].opcode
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
      (i + 1 < parks[k].followers) -> !parks[k].follow_probe[i]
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

cover "two ready parks, the older in the higher slot"
  exists j: park_number do
    exists k: park_number do
      j < k & park_ready(j) & park_ready(k) & parks[k].rank < parks[j].rank
    end
  end;

cover "followers wait for a line their park has opened"
  exists k: park_number do list_ready(k) end;

cover "update of the other opcode waits for a park"
  head_valid & head.kind = update_operation & matching_park(head.addr) != park_count
    & head.opcode != parks[matching_park(head.addr)].opcode;

cover "update of the other opcode has marked its line"
  head_valid & head.kind = update_operation
    & exists e: entry do lines[e].valid & lines[e].marked & lines[e].addr = head.addr
                         & lines[e].opcode != head.opcode end;

cover "probe waits for a park"
  head_valid & head.kind = probe_operation & matching_park(head.addr) != park_count;

cover "probe follows a pending park"
  exists k: park_number do parks[k].pending & list_closed(k) end;

cover "probe follows an update follower"
  exists k: park_number do parks[k].followers = 2 & list_closed(k) end;

cover "probe at the head of a ready list"
  exists k: park_number do list_ready(k) & parks[k].follow_probe[0] end;

cover "probe waits at the main head for a full list"
  head_valid & head.kind = probe_operation & matching_park(head.addr) != park_count
    & parks[matching_park(head.addr)].followers = follow_depth
    & !list_closed(matching_park(head.addr));

cover "update waits at the main head for a closed list"
  head_valid & head.kind = update_operation & matching_park(head.addr) != park_count
    & list_closed(matching_park(head.addr));

cover "full-set miss that must mark waits for the fence"
  head_valid & head.kind = update_operation & fence() & matching_park(head.addr) = park_count
    & hit_entry(head.addr) = entry_count & free_entry(set_of(head.addr)) = entry_count
    & marked_lines(set_of(head.addr)) <= pending_parks(set_of(head.addr))
    & victim_entry(set_of(head.addr)) != entry_count & free_park() != park_count;

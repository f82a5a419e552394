const
  way_count: 2;
  set_count: 2;
  address_count: 4;
  sector_count: 2;
  update_budget: 4;
  probe_budget: 1;
  order_depth: 2;
  grant_spacing: 4;

type
  entry: 0..set_count * way_count - 1;
  entry_or_none: 0..set_count * way_count;
  set_number: 0..set_count - 1;
  rank_number: 0..way_count - 1;
  address: 0..address_count - 1;
  sector: 0..sector_count - 1;
  count: 0..update_budget;
  spacing: 0..grant_spacing - 1;

  line_entry: record
    valid: boolean;
    marked: boolean;
    addr: address;
    rank: rank_number;
    written: array [sector] of boolean;
    applied: array [sector] of count;
  end;

  operation_kind: enum { update_operation, probe_operation };

  operation: record
    kind: operation_kind;
    addr: address;
    sector: sector;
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
  lines: array [entry] of line_entry;
  rows: array [entry] of array [sector] of count;

  head_valid: boolean;
  head: operation;

  park_valid: boolean;
  park_free: boolean;
  park: operation;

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
  updates_left: 0..update_budget;
  probes_left: 0..probe_budget;
  accepted_total: count;
  drained_total: count;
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

procedure allocate_line(e: entry; a: address);
begin
  lines[e].rank := valid_lines(line_set(e));
  lines[e].valid := true;
  lines[e].marked := false;
  lines[e].addr := a;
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

procedure issue_update(e: entry; s: sector; var next_r: stage);
begin
  assert !lines[e].marked "update applied to a marked line";
  next_r.busy := true;
  next_r.kind := update_stage;
  next_r.target := e;
  next_r.sector := s;
  next_r.written := lines[e].written[s];
  next_r.expect := lines[e].applied[s];
  lines[e].written[s] := true;
  lines[e].applied[s] := lines[e].applied[s] + 1;
end;

-- lookup of an update, issued is set when it enters R
-- only a hit checks the row hazard, as a new line has no update in flight
-- the parked miss is looked up with the hit check off
procedure update_lookup(op: operation; may_hit: boolean; var next_r: stage; var issued: boolean);
var e: entry_or_none;
begin
  issued := false;
  e := set_count * way_count;
  if may_hit then
    e := hit_entry(op.addr);
  end;
  if e != set_count * way_count then
    if !row_busy(e, op.sector) then
      issue_update(e, op.sector, next_r);
      issued := true;
    end;
  else
    e := free_entry(set_of(op.addr));
    if e != set_count * way_count then
      allocate_line(e, op.addr);
      issue_update(e, op.sector, next_r);
      issued := true;
    elsif !any_marked(set_of(op.addr)) & !order_full() then
      mark_line(oldest_entry(set_of(op.addr)));
    end;
  end;
end;

-- lookup of the queue head, popped is set when it leaves the queue
procedure head_lookup(var next_r: stage; var popped: boolean);
var
  e: entry_or_none;
  s: set_number;
  parking: boolean;
  issued: boolean;
begin
  popped := false;
  switch head.kind
  case update_operation:
    s := set_of(head.addr);
    parking := !park_valid & hit_entry(head.addr) = set_count * way_count
      & free_entry(s) = set_count * way_count & (any_marked(s) | !order_full());
    update_lookup(head, true, next_r, issued);
    if parking then
      park_valid := true;
      park_free := false;
      park := head;
    end;
    popped := issued | parking;

  case probe_operation:
    if !order_full() then
      e := hit_entry(head.addr);
      if e != set_count * way_count then
        mark_line(e);
      else
        push_item(miss_item, 0);
      end;
      popped := true;
    end;
  end;
end;

-- one clock cycle, offered comes from the queue and age from the tag unit
procedure cycle(offer: boolean; offered: operation; age: boolean; age_entry: entry; grant: boolean);
var
  next_r: stage;
  operand: count;
  item: drain_item;
  popped: boolean;
  issued: boolean;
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

  -- queue head arrives
  if offer then
    head_valid := true;
    head := offered;
    if offered.kind = update_operation then
      accepted_total := accepted_total + 1;
      updates_left := updates_left - 1;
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
      -- the free flag of the parked set is a register, seen from the next cycle
      if item.kind = line_item then
        if park_valid & set_of(park.addr) = line_set(item.target) then
          park_free := true;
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
  elsif park_free then
    -- the register clears whatever the lookup finds, so a full set here would lose the update
    update_lookup(park, false, next_r, issued);
    park_valid := false;
    park_free := false;
    undefine park;
  elsif head_valid & !(park_valid & head.addr = park.addr) then
    head_lookup(next_r, popped);
    if popped then
      head_valid := false;
      undefine head;
    end;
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
  return head_valid | park_valid | order_count > 0 | draining | unit_grant | bank_grant | drain_request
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
  return lookup_free() & !head_valid & !park_free;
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

  -- set 1 never fills, so its address is updated in sector 0 only, which halves the state space
  ruleset a: address; s: sector do
    rule "cycle with update"
      grant_allowed(grant) & updates_left > 0 & offer_free() & (set_of(a) = 0 | s = 0)
    ==>
    var offered: operation;
    begin
      undefine offered;
      offered.kind := update_operation;
      offered.addr := a;
      offered.sector := s;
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

  -- the age count and pacing are free, so a mark may take any L slot without a drain read
  ruleset e: entry do
    rule "cycle with age mark"
      grant_allowed(grant) & age_enable & lines[e].valid & !lines[e].marked & !order_full() & lookup_free()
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

ruleset enable: boolean do
  startstate
  begin
    age_enable := enable;
    undefine lines;
    for e: entry do
      lines[e].valid := false;
    end;
    undefine rows;
    head_valid := false;
    undefine head;
    park_valid := false;
    park_free := false;
    undefine park;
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
    probes_left := probe_budget;
    accepted_total := 0;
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

invariant "parked miss has no line"
  park_valid -> hit_entry(park.addr) = set_count * way_count;

-- the single free flag stands for the free-way state of the parked set
invariant "parked set full until one of its lines drains"
  park_valid
    -> park_free = (free_entry(set_of(park.addr)) != set_count * way_count)
       & (park_free | any_marked(set_of(park.addr)));

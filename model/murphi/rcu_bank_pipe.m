const
  way_count: 2;
  address_count: 3;
  sector_count: 2;
  update_budget: 4;
  probe_budget: 1;
  order_depth: 2;
  grant_spacing: 4;

type
  way: 0..way_count - 1;
  way_or_none: 0..way_count;
  address: 0..address_count - 1;
  sector: 0..sector_count - 1;
  count: 0..update_budget;
  spacing: 0..grant_spacing - 1;

  line_entry: record
    valid: boolean;
    marked: boolean;
    addr: address;
    rank: way;
    written: array [sector] of boolean;
    applied: array [sector] of count;
  end;

  operation_kind: enum { update_operation, probe_operation, age_operation };

  operation: record
    kind: operation_kind;
    addr: address;
    sector: sector;
    target: way;
  end;

  -- a drain read carries its row's lane valid bit from L, because the entry
  -- can be allocated again in the next cycle
  stage_kind: enum { update_stage, read_stage, reply_stage };

  stage: record
    busy: boolean;
    kind: stage_kind;
    target: way;
    sector: sector;
    written: boolean;
    expect: count;
    data: count;
  end;

  item_kind: enum { line_item, miss_item };

  drain_item: record
    kind: item_kind;
    target: way;
  end;

var
  age_enable: boolean;
  lines: array [way] of line_entry;
  rows: array [way] of array [sector] of count;

  held_busy: boolean;
  held: operation;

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

procedure allocate_line(w: way; a: address);
begin
  lines[w].rank := valid_lines();
  lines[w].valid := true;
  lines[w].marked := false;
  lines[w].addr := a;
  undefine rows[w];
  for s: sector do
    lines[w].written[s] := false;
    lines[w].applied[s] := 0;
  end;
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

procedure push_item(kind: item_kind; target: way);
begin
  assert order_count < order_depth "drain item pushed into a full drain-order queue";
  order_queue[order_count].kind := kind;
  if kind = line_item then
    order_queue[order_count].target := target;
  end;
  order_count := order_count + 1;
end;

procedure mark_line(w: way);
begin
  assert lines[w].valid & !lines[w].marked "mark of a line that is not valid and unmarked";
  lines[w].marked := true;
  push_item(line_item, w);
end;

-- a writer of the row left L one or two cycles ago
function row_busy(w: way; s: sector): boolean;
begin
  return (r_stage.busy & r_stage.kind = update_stage & r_stage.target = w & r_stage.sector = s)
    | (a1_stage.busy & a1_stage.kind = update_stage & a1_stage.target = w & a1_stage.sector = s);
end;

function empty_stage(): stage;
var result: stage;
begin
  undefine result;
  result.busy := false;
  return result;
end;

-- lookup in L, keep is set when the operation must wait
procedure lookup(op: operation; var next_r: stage; var keep: boolean);
var
  w: way_or_none;
  full: boolean;
begin
  keep := false;
  full := order_count = order_depth;
  switch op.kind
  case update_operation:
    w := hit_way(op.addr);
    if w = way_count then
      w := free_way();
      if w != way_count then
        allocate_line(w, op.addr);
      end;
    end;
    if w = way_count then
      if !any_marked() & !full then
        mark_line(oldest_way());
      end;
      keep := true;
    elsif row_busy(w, op.sector) then
      keep := true;
    else
      assert !lines[w].marked "update applied to a marked line";
      next_r.busy := true;
      next_r.kind := update_stage;
      next_r.target := w;
      next_r.sector := op.sector;
      next_r.written := lines[w].written[op.sector];
      next_r.expect := lines[w].applied[op.sector];
      lines[w].written[op.sector] := true;
      lines[w].applied[op.sector] := lines[w].applied[op.sector] + 1;
    end;

  case probe_operation:
    if full then
      keep := true;
    else
      w := hit_way(op.addr);
      if w != way_count then
        mark_line(w);
      else
        push_item(miss_item, 0);
      end;
    end;

  case age_operation:
    if lines[op.target].valid & !lines[op.target].marked then
      if full then
        keep := true;
      else
        mark_line(op.target);
      end;
    end;
  end;
end;

-- one clock cycle, offered comes from the queue head or the tag unit
procedure cycle(offer: boolean; offered: operation; grant: boolean);
var
  next_r: stage;
  operand: count;
  item: drain_item;
  keep: boolean;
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
      if item.kind = line_item then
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
  elsif held_busy then
    lookup(held, next_r, keep);
    if !keep then
      held_busy := false;
      undefine held;
    end;
  elsif offer then
    if offered.kind = update_operation then
      accepted_total := accepted_total + 1;
      updates_left := updates_left - 1;
    elsif offered.kind = probe_operation then
      probes_left := probes_left - 1;
    end;
    lookup(offered, next_r, keep);
    if keep then
      held_busy := true;
      held := offered;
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
  return held_busy | order_count > 0 | draining | unit_grant | bank_grant | drain_request
    | pipeline_busy() | exists w: way do lines[w].valid & (lines[w].marked | age_enable) end;
end;

function lookup_free(): boolean;
begin
  return !bank_grant & !draining & !held_busy;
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
    cycle(false, offered, grant);
  end;

  ruleset a: address; s: sector do
    rule "cycle with update"
      grant_allowed(grant) & updates_left > 0 & lookup_free()
    ==>
    var offered: operation;
    begin
      undefine offered;
      offered.kind := update_operation;
      offered.addr := a;
      offered.sector := s;
      cycle(true, offered, grant);
    end;
  end;

  ruleset a: address do
    rule "cycle with probe"
      grant_allowed(grant) & probes_left > 0 & lookup_free()
    ==>
    var offered: operation;
    begin
      undefine offered;
      offered.kind := probe_operation;
      offered.addr := a;
      cycle(true, offered, grant);
    end;
  end;

  ruleset w: way do
    rule "cycle with age mark"
      grant_allowed(grant) & age_enable & lines[w].valid & !lines[w].marked & lookup_free()
    ==>
    var offered: operation;
    begin
      undefine offered;
      offered.kind := age_operation;
      offered.target := w;
      cycle(true, offered, grant);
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
    for w: way do
      lines[w].valid := false;
    end;
    undefine rows;
    held_busy := false;
    undefine held;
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
  forall v: way do
    forall w: way do
      (v != w & lines[v].valid & lines[w].valid & !lines[v].marked & !lines[w].marked)
        -> lines[v].addr != lines[w].addr
    end
  end;

invariant "every accepted update drained when quiescent"
  pending_work() | (exists w: way do lines[w].valid end) | drained_total = accepted_total;

-- SIZES

const
  ROW_COUNT: 2;
  WAY_COUNT: 2;        -- ways of one set in a row
  CR_DEPTH: 2;         -- room for every line of one row
  PAGE_DEPTH: 1;

type
  row_t: scalarset(ROW_COUNT);
  way_t: scalarset(WAY_COUNT);
  parity_t: 0..1;
  edge_t: 0..1;
  count_t: 0..WAY_COUNT;
  cr_fill_t: 0..CR_DEPTH;
  page_fill_t: 0..PAGE_DEPTH;
  slot_t: 0..3;

  line_state_t: enum { CLEAN, DIRTY0, DIRTY1 };
  op_kind_t: enum { OP_DIRTY, OP_CLEAN, PROBE_LINE, PROBE_ROW };

  row_data_t: record
    state: array [way_t] of line_state_t;
    count: array [parity_t] of count_t;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    row: row_t;
    way: way_t;          -- not for row probes
    parity: parity_t;    -- probes only
  end;

var
  edge: edge_t;          -- parity of the last edge

  -- bank 0, reads on even edges and writes on odd edges
  mem: array [row_t] of row_data_t;
  rd_out: row_data_t;    -- memory output
  read_op: op_t;
  merge_op: op_t;
  rdata: row_data_t;     -- registered read data
  wd_valid: boolean;
  wd_row: row_t;
  wd: row_data_t;        -- write-data register
  wd_write: boolean;
  bank_parity: parity_t;

  -- requests and arbitration
  ingress: op_t;
  probe_req: op_t;
  probe_lost: slot_t;
  cr_fill: cr_fill_t;
  cr_reserved: cr_fill_t;
  page_fill: page_fill_t;
  page_reserved: page_fill_t;

  -- bank 2, one edge later, first-dirtying events only
  shadow_read: boolean;
  shadow_merge: boolean;
  shadow_write: boolean;

  -- epoch and walk
  walk_active: boolean;

  -- reference and ghosts
  ref: array [row_t] of row_data_t;
  event_refused: boolean;

-- HELPERS

function dirty_code(x: parity_t): line_state_t;
begin
  if x = 0 then
    return DIRTY0;
  end;
  return DIRTY1;
end;

function is_probe(o: op_t): boolean;
begin
  return o.kind = PROBE_LINE | o.kind = PROBE_ROW;
end;

function probe_need(o: op_t): cr_fill_t;
begin
  if o.kind = PROBE_LINE then
    return 1;
  end;
  return WAY_COUNT;
end;

function probe_eligible(): boolean;
begin
  return probe_req.valid & cr_fill + cr_reserved + probe_need(probe_req) <= CR_DEPTH;
end;

function page_room(): boolean;
begin
  return page_fill + page_reserved < PAGE_DEPTH;
end;

function event_eligible(): boolean;
begin
  return ingress.valid & (ingress.kind = OP_CLEAN | page_room());
end;

procedure decrement(var c: count_t);
begin
  assert c > 0 "count below zero";
  c := c - 1;
end;

procedure increment(var c: count_t);
begin
  assert c < WAY_COUNT "count above the ways of a set";
  c := c + 1;
end;

procedure clean_way(var r: row_data_t; w: way_t; q: parity_t; var cleaned: cr_fill_t);
begin
  if r.state[w] = dirty_code(q) then
    r.state[w] := CLEAN;
    decrement(r.count[q]);
    cleaned := cleaned + 1;
  end;
end;

-- Field merge of one operation into one row in parity p.
procedure merge_row(o: op_t; var r: row_data_t; p: parity_t;
                    var first: boolean; var cleaned: cr_fill_t);
var q: parity_t;
begin
  q := 1 - p;
  first := false;
  cleaned := 0;

  switch o.kind
  case OP_DIRTY:
    if r.state[o.way] != dirty_code(p) then
      if r.state[o.way] = dirty_code(q) then
        decrement(r.count[q]);
      end;
      r.state[o.way] := dirty_code(p);
      increment(r.count[p]);
      first := true;
    end;
  case OP_CLEAN:
    if r.state[o.way] = dirty_code(p) then
      r.state[o.way] := CLEAN;
      decrement(r.count[p]);
    elsif r.state[o.way] = dirty_code(q) then
      r.state[o.way] := CLEAN;
      decrement(r.count[q]);
    end;
  case PROBE_LINE:
    clean_way(r, o.way, o.parity, cleaned);
  case PROBE_ROW:
    for w: way_t do
      clean_way(r, w, o.parity, cleaned);
    end;
  end;
end;

function any_dirty_in(x: parity_t): boolean;
begin
  return exists r: row_t do exists w: way_t do
    ref[r].state[w] = dirty_code(x)
  end end;
end;

function walk_ending(): boolean;
begin
  return walk_active & !probe_req.valid &
         !(read_op.valid & is_probe(read_op)) &
         !(merge_op.valid & is_probe(merge_op)) &
         cr_fill = 0 & cr_reserved = 0 & !any_dirty_in(1 - bank_parity);
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

-- CLOCK

-- One call is one rising edge. Every condition is taken from the registers
-- as they stood in the cycle that this edge ends.
procedure clock(event_in: op_t; probe_in: op_t; cr_take: boolean; page_take: boolean;
                flip_in: boolean; shadow_in: boolean);
var now: edge_t;
    src: row_data_t;
    merged: row_data_t;
    first: boolean;
    cleaned: cr_fill_t;
    expected: row_data_t;
    expected_first: boolean;
    expected_cleaned: cr_fill_t;
    grant: op_t;
    probe_ok: boolean;
    event_ok: boolean;
    ending: boolean;
    writes: 0..2;
    logged: 0..2;
    accesses: 0..2;
begin
  now := 1 - edge;
  writes := 0;
  logged := 0;
  accesses := 0;
  ending := walk_ending();
  probe_ok := probe_eligible();
  event_ok := event_eligible();

  -- slice and top drain their queues
  if cr_take then
    cr_fill := cr_fill - 1;
  end;
  if page_take then
    page_fill := page_fill - 1;
  end;

  if now = 0 then

    -- MERGE, bank 0
    if merge_op.valid then
      if wd_valid & wd_row = merge_op.row then
        src := wd;
      else
        src := rdata;
      end;
      merged := src;
      merge_row(merge_op, merged, bank_parity, first, cleaned);

      expected := ref[merge_op.row];
      merge_row(merge_op, expected, bank_parity, expected_first, expected_cleaned);
      assert merged = expected "merged row differs from the reference";
      assert first = expected_first "first-dirtying differs from the reference";
      assert cleaned = expected_cleaned "clean requests differ from the reference";
      ref[merge_op.row] := expected;

      if is_probe(merge_op) then
        assert merge_op.parity != bank_parity "probe of the current parity";
        cr_reserved := cr_reserved - probe_need(merge_op);
        assert cr_fill + cleaned <= CR_DEPTH "clean request queue overrun";
        cr_fill := cr_fill + cleaned;
      end;
      if merge_op.kind = OP_DIRTY then
        page_reserved := page_reserved - 1;
      end;
      if first then
        assert page_fill < PAGE_DEPTH "page queue overrun";
        page_fill := page_fill + 1;
        logged := logged + 1;
      end;

      wd := merged;
      wd_row := merge_op.row;
      wd_valid := true;
      wd_write := merged != src;
    else
      undefine wd;
      undefine wd_row;
      wd_valid := false;
      wd_write := false;
    end;
    undefine rdata;
    clear_op(merge_op);

    -- ARBITRATION AND READ, bank 0
    -- Events win a slot unless an eligible probe has already lost three.
    clear_op(grant);
    if probe_ok & (!event_ok | probe_lost = 3) then
      grant := probe_req;
      cr_reserved := cr_reserved + probe_need(probe_req);
      clear_op(probe_req);
      probe_lost := 0;
      if event_ok then
        assert !event_refused "event refused two slots in a row";
      end;
      event_refused := event_ok;
    elsif event_ok then
      grant := ingress;
      if ingress.kind = OP_DIRTY then
        page_reserved := page_reserved + 1;
      end;
      clear_op(ingress);
      if probe_ok then
        assert probe_lost < 3 "eligible probe refused four slots in a row";
        probe_lost := probe_lost + 1;
      end;
      event_refused := false;
    else
      event_refused := false;
    end;

    if grant.valid then
      rd_out := mem[grant.row];
      accesses := accesses + 1;
    else
      undefine rd_out;
    end;
    read_op := grant;

    -- READ DATA AND WRITE, bank 2
    if shadow_write then
      writes := writes + 1;
    end;
    shadow_write := false;
    shadow_merge := shadow_read;
    shadow_read := false;

  else

    -- WRITE AND REGISTERED READ DATA, bank 0
    -- The memory output changes on a write too, so the read data must be
    -- registered at this edge and the output is not used after it.
    if read_op.valid then
      rdata := rd_out;
    else
      undefine rdata;
    end;
    merge_op := read_op;
    clear_op(read_op);
    undefine rd_out;

    if wd_write then
      mem[wd_row] := wd;
      writes := writes + 1;
      accesses := accesses + 1;
      wd_write := false;
    end;

    -- READ AND MERGE, bank 2
    if shadow_merge then
      page_reserved := page_reserved - 1;
      assert page_fill < PAGE_DEPTH "page queue overrun";
      page_fill := page_fill + 1;
      logged := logged + 1;
    end;
    shadow_write := shadow_merge;
    shadow_merge := false;
    if shadow_in then
      shadow_read := true;
      page_reserved := page_reserved + 1;
    end;

  end;

  -- Banks 0 and 1 share a phase, as do banks 2 and 3.
  assert accesses <= 1 "two accesses to a single-port memory in one edge";
  assert writes <= 1 "two writes in one edge";
  assert logged <= 1 "two first-dirtying merges in one edge";

  -- INPUTS
  if event_in.valid then
    ingress := event_in;
  end;
  if probe_in.valid then
    probe_req := probe_in;
  end;
  if ending then
    walk_active := false;
  end;

  -- EPOCH
  -- The parity register loads at this edge, so the merge that registers at
  -- the next edge is the first in the new epoch.
  if flip_in then
    bank_parity := 1 - bank_parity;
    assert !any_dirty_in(bank_parity) "epoch starts with lines dirty in its parity";
    assert forall r: row_t do ref[r].count[bank_parity] = 0 end
      "epoch starts with a non-zero count";
    walk_active := true;
  end;

  edge := now;
end;

-- RESET

startstate "reset"
begin
  edge := 1;
  for r: row_t do
    for w: way_t do
      mem[r].state[w] := CLEAN;
    end;
    for x: parity_t do
      mem[r].count[x] := 0;
    end;
  end;
  ref := mem;
  undefine rd_out;
  clear_op(read_op);
  clear_op(merge_op);
  undefine rdata;
  wd_valid := false;
  undefine wd_row;
  undefine wd;
  wd_write := false;
  bank_parity := 0;

  clear_op(ingress);
  clear_op(probe_req);
  probe_lost := 0;
  cr_fill := 0;
  cr_reserved := 0;
  page_fill := 0;
  page_reserved := 0;

  shadow_read := false;
  shadow_merge := false;
  shadow_write := false;

  walk_active := false;
  event_refused := false;
end;

-- CYCLES

function make_op(k: op_kind_t; r: row_t; w: way_t): op_t;
var o: op_t;
begin
  clear_op(o);
  o.valid := true;
  o.kind := k;
  o.row := r;
  o.way := w;
  return o;
end;

function make_probe(k: op_kind_t; r: row_t; w: way_t): op_t;
var o: op_t;
begin
  o := make_op(k, r, w);
  if k = PROBE_ROW then
    undefine o.way;
  end;
  o.parity := 1 - bank_parity;
  return o;
end;

function event_kind(dirty: boolean): op_kind_t;
begin
  if dirty then
    return OP_DIRTY;
  end;
  return OP_CLEAN;
end;

function probe_kind(whole_row: boolean): op_kind_t;
begin
  if whole_row then
    return PROBE_ROW;
  end;
  return PROBE_LINE;
end;

function no_op(): op_t;
var o: op_t;
begin
  clear_op(o);
  return o;
end;

-- Each rule is one edge with one choice of every input. Events, probes and
-- clean-request pops are offered at odd edges only. Reads of bank 0 take
-- place at even edges and every queue count is registered, so an input
-- offered at an even edge would reach the same grants.
ruleset page_take: boolean; flip_in: boolean do
  rule "even edge"
    edge = 1 &
    (page_take -> page_fill > 0) &
    (flip_in -> !walk_active)
  ==>
  begin
    clock(no_op(), no_op(), false, page_take, flip_in, false);
  end;
end;

ruleset cr_take: boolean; page_take: boolean; shadow_in: boolean do

  ruleset flip_in: boolean do
    rule "odd edge"
      edge = 0 &
      (cr_take -> cr_fill > 0) &
      (page_take -> page_fill > 0) &
      (shadow_in -> page_room()) &
      (flip_in -> !walk_active)
    ==>
    begin
      clock(no_op(), no_op(), cr_take, page_take, flip_in, shadow_in);
    end;

    ruleset dirty: boolean; r: row_t; w: way_t do
      rule "odd edge with event"
        edge = 0 & !ingress.valid &
        (cr_take -> cr_fill > 0) &
        (page_take -> page_fill > 0) &
        (shadow_in -> page_room()) &
        (flip_in -> !walk_active)
      ==>
      begin
        clock(make_op(event_kind(dirty), r, w), no_op(), cr_take, page_take, flip_in,
              shadow_in);
      end;
    end;
  end;

  -- A row probe ignores pw, so it is offered once for each way. No flip is
  -- offered during a walk.
  ruleset whole_row: boolean; pr: row_t; pw: way_t do
    rule "odd edge with probe"
      edge = 0 & walk_active & !probe_req.valid &
      (cr_take -> cr_fill > 0) &
      (page_take -> page_fill > 0) &
      (shadow_in -> page_room()) &
      !walk_ending()
    ==>
    begin
      clock(no_op(), make_probe(probe_kind(whole_row), pr, pw), cr_take, page_take, false,
            shadow_in);
    end;

    ruleset dirty: boolean; r: row_t; w: way_t do
      rule "odd edge with event and probe"
        edge = 0 & walk_active & !probe_req.valid & !ingress.valid &
        (cr_take -> cr_fill > 0) &
        (page_take -> page_fill > 0) &
        (shadow_in -> page_room()) &
        !walk_ending()
      ==>
      begin
        clock(make_op(event_kind(dirty), r, w), make_probe(probe_kind(whole_row), pr, pw),
              cr_take, page_take, false, shadow_in);
      end;
    end;
  end;

end;

-- PROPERTIES

invariant "memory matches the reference outside a pending write"
  forall r: row_t do
    mem[r] = ref[r] | (wd_write & wd_row = r)
  end;

invariant "clean-request reservations fit the queue"
  cr_fill + cr_reserved <= CR_DEPTH;

invariant "page reservations fit the queue"
  page_fill + page_reserved <= PAGE_DEPTH;

-- COVERAGE

cover "forward from the write-data register"
  merge_op.valid & wd_valid & wd_row = merge_op.row & rdata != wd;

cover "write skipped"
  wd_valid & !wd_write & edge = 0;

cover "row probe cleans two ways"
  cr_fill = 2;

cover "probe takes the fourth slot"
  probe_eligible() & probe_lost = 3 & event_eligible();

cover "event merges right after a flip"
  merge_op.valid & !is_probe(merge_op) & walk_active & !wd_valid;

cover "bank 2 merges while bank 0 writes"
  shadow_merge & wd_write & edge = 0;

cover "event held for the page queue"
  ingress.valid & ingress.kind = OP_DIRTY & !event_eligible();

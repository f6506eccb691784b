-- SIZES

-- Every line sits in its own row, so a row probe can clean one line and the
-- clean-request queue holds one. A walk can then request more lines than the
-- queue holds, which is the smallest case in which a probe meets a full queue.
const
  LINE_COUNT: 2;
  ROW_LINES: 1;
  LOG_DEPTH: 2;       -- log entries per parity
  LOG_PIPE_DEPTH: 2;  -- commits on their way to the log
  CR_DEPTH: 1;

type
  line_t: scalarset(LINE_COUNT);
  parity_t: 0..1;
  count_t: 0..ROW_LINES;
  log_index_t: 0..LOG_DEPTH - 1;
  log_fill_t: 0..LOG_DEPTH;
  log_pipe_index_t: 0..LOG_PIPE_DEPTH - 1;
  log_pipe_fill_t: 0..LOG_PIPE_DEPTH;
  cr_index_t: 0..CR_DEPTH - 1;
  cr_fill_t: 0..CR_DEPTH;
  slot_t: 0..3;

  op_t: enum { OP_DIRTY, OP_CLEAN, OP_INVALIDATE };
  line_state_t: enum { CLEAN, DIRTY0, DIRTY1 };
  probe_kind_t: enum { PROBE_LINE, PROBE_ROW };
  log_item_kind_t: enum { LOG_ENTRY, LOG_FLIP };
  walk_mode_t: enum { WALK_IDLE, WALK_LOG, WALK_SCAN, WALK_DRAIN };

  event_t: record
    valid: boolean;
    op: op_t;
    line: line_t;
  end;

  probe_t: record
    valid: boolean;
    kind: probe_kind_t;
    line: line_t;        -- the line, or the row of a row probe
    parity: parity_t;
  end;

  log_item_t: record
    kind: log_item_kind_t;
    line: line_t;        -- entries only
    parity: parity_t;    -- parity of the entry, or the new parity of a flip
  end;

  log_t: record
    entry: array [log_index_t] of line_t;
    fill: log_fill_t;
    overflow: boolean;
    open: boolean;
  end;

var
  -- slice
  ingress: event_t;
  slice_waiting: boolean;

  -- top
  top_parity: parity_t;
  top_busy: boolean;
  flip_pending: boolean;
  done_pending: boolean;

  -- bank
  bank_parity: parity_t;
  line_state: array [line_t] of line_state_t;
  dirty_count: array [line_t] of array [parity_t] of count_t;
  probe_lost: slot_t;

  -- log
  log_pipe: array [log_pipe_index_t] of log_item_t;
  log_pipe_fill: log_pipe_fill_t;
  log: array [parity_t] of log_t;
  start_pending: boolean;
  start_parity: parity_t;

  -- walker
  walk_mode: walk_mode_t;
  walk_parity: parity_t;
  walk_read: log_fill_t;
  scanned: array [line_t] of boolean;
  probe: probe_t;

  -- clean requests
  cr_queue: array [cr_index_t] of line_t;
  cr_fill: cr_fill_t;
  requested: array [line_t] of boolean;

-- HELPERS

function dirty_code(x: parity_t): line_state_t;
begin
  if x = 0 then
    return DIRTY0;
  end;
  return DIRTY1;
end;

function row_dirty_in(l: line_t; x: parity_t): count_t;
begin
  if line_state[l] = dirty_code(x) then
    return 1;
  end;
  return 0;
end;

function any_dirty_in(x: parity_t): boolean;
begin
  return exists l: line_t do line_state[l] = dirty_code(x) end;
end;

function any_count_in(x: parity_t): boolean;
begin
  return exists l: line_t do dirty_count[l][x] != 0 end;
end;

function probe_need(p: probe_t): cr_fill_t;
begin
  if p.kind = PROBE_LINE then
    return 1;
  end;
  return ROW_LINES;
end;

function probe_eligible(): boolean;
begin
  return probe.valid & cr_fill + probe_need(probe) <= CR_DEPTH;
end;

function first_dirtying(e: event_t; p: parity_t): boolean;
begin
  return e.op = OP_DIRTY & line_state[e.line] != dirty_code(p);
end;

procedure push_log_entry(l: line_t; x: parity_t);
begin
  assert log_pipe_fill < LOG_PIPE_DEPTH "log pipe overrun";
  log_pipe[log_pipe_fill].kind := LOG_ENTRY;
  log_pipe[log_pipe_fill].line := l;
  log_pipe[log_pipe_fill].parity := x;
  log_pipe_fill := log_pipe_fill + 1;
end;

procedure push_log_flip(x: parity_t);
begin
  assert log_pipe_fill < LOG_PIPE_DEPTH "log pipe overrun";
  log_pipe[log_pipe_fill].kind := LOG_FLIP;
  log_pipe[log_pipe_fill].parity := x;
  log_pipe_fill := log_pipe_fill + 1;
end;

procedure pop_log();
begin
  for i: log_pipe_index_t do
    if i + 1 < log_pipe_fill then
      log_pipe[i] := log_pipe[i + 1];
    end;
  end;
  log_pipe_fill := log_pipe_fill - 1;
  undefine log_pipe[log_pipe_fill];
end;

procedure push_clean_request(l: line_t);
begin
  assert cr_fill < CR_DEPTH "clean request queue overrun";
  assert !requested[l] "line requested twice in one walk";
  cr_queue[cr_fill] := l;
  cr_fill := cr_fill + 1;
  requested[l] := true;
end;

procedure clean_if_closing(l: line_t; q: parity_t);
begin
  if line_state[l] = dirty_code(q) then
    line_state[l] := CLEAN;
    dirty_count[l][q] := dirty_count[l][q] - 1;
    push_clean_request(l);
  end;
end;

procedure reset_log(x: parity_t; is_open: boolean);
begin
  undefine log[x].entry;
  log[x].fill := 0;
  log[x].overflow := false;
  log[x].open := is_open;
end;

-- RESET

startstate "reset"
begin
  undefine ingress;
  ingress.valid := false;
  slice_waiting := false;

  top_parity := 0;
  top_busy := false;
  flip_pending := false;
  done_pending := false;

  bank_parity := 0;
  for l: line_t do
    line_state[l] := CLEAN;
    for x: parity_t do
      dirty_count[l][x] := 0;
    end;
  end;
  probe_lost := 0;

  undefine log_pipe;
  log_pipe_fill := 0;
  reset_log(0, true);
  reset_log(1, false);
  start_pending := false;
  undefine start_parity;

  walk_mode := WALK_IDLE;
  undefine walk_parity;
  undefine walk_read;
  for l: line_t do
    scanned[l] := false;
  end;
  undefine probe;
  probe.valid := false;

  undefine cr_queue;
  cr_fill := 0;
  for l: line_t do
    requested[l] := false;
  end;
end;

-- SLICE

ruleset o: op_t; l: line_t do
  rule "slice sends event"
    !ingress.valid
  ==>
  begin
    ingress.valid := true;
    ingress.op := o;
    ingress.line := l;
    slice_waiting := false;
  end;
end;

-- The slice may refuse clean requests until its own event is taken, which
-- is legal because cr_ready may stay low for any time.
rule "slice waits for ev_ready"
  ingress.valid & !slice_waiting
==>
begin
  slice_waiting := true;
end;

rule "slice accepts clean request"
  cr_fill > 0 & !slice_waiting
==>
begin
  for i: cr_index_t do
    if i + 1 < cr_fill then
      cr_queue[i] := cr_queue[i + 1];
    end;
  end;
  cr_fill := cr_fill - 1;
  undefine cr_queue[cr_fill];
end;

-- TOP

-- The top counts a partition busy from the accepted flip, not from the
-- first wk_busy that it samples, because wk_busy rises only after ep_flip
-- has crossed the spine.
rule "top accepts flip"
  !top_busy
==>
begin
  assert !flip_pending "flip while the previous one is in flight";
  top_parity := 1 - top_parity;
  flip_pending := true;
  top_busy := true;
end;

rule "top sees walk end"
  done_pending
==>
begin
  if !top_busy then
    error "walk end while the top is idle";
  end;
  top_busy := false;
  done_pending := false;
end;

-- BANK

rule "bank applies flip"
  flip_pending & log_pipe_fill < LOG_PIPE_DEPTH
==>
var p: parity_t;
begin
  p := top_parity;
  if p = bank_parity then
    error "flip to the current parity";
  end;
  assert !any_dirty_in(p) "epoch starts with lines dirty in its parity";
  assert !any_count_in(p) "epoch starts with a non-zero count";
  bank_parity := p;
  flip_pending := false;
  push_log_flip(p);
end;

-- Events win a slot unless an eligible probe has already lost three.
rule "bank commits event"
  ingress.valid & !(probe_eligible() & probe_lost = 3) &
  (!first_dirtying(ingress, bank_parity) | log_pipe_fill < LOG_PIPE_DEPTH)
==>
var p: parity_t;
    q: parity_t;
    l: line_t;
begin
  p := bank_parity;
  q := 1 - p;
  l := ingress.line;

  switch ingress.op
  case OP_DIRTY:
    if line_state[l] = CLEAN then
      line_state[l] := dirty_code(p);
      dirty_count[l][p] := dirty_count[l][p] + 1;
      push_log_entry(l, p);
    elsif line_state[l] = dirty_code(q) then
      line_state[l] := dirty_code(p);
      dirty_count[l][q] := dirty_count[l][q] - 1;
      dirty_count[l][p] := dirty_count[l][p] + 1;
      push_log_entry(l, p);
    end;
  case OP_CLEAN, OP_INVALIDATE:
    if line_state[l] = dirty_code(p) then
      line_state[l] := CLEAN;
      dirty_count[l][p] := dirty_count[l][p] - 1;
    elsif line_state[l] = dirty_code(q) then
      line_state[l] := CLEAN;
      dirty_count[l][q] := dirty_count[l][q] - 1;
    end;
  end;

  if probe_eligible() then
    probe_lost := probe_lost + 1;
  end;
  undefine ingress;
  ingress.valid := false;
end;

rule "bank commits probe"
  probe_eligible() & (!ingress.valid | probe_lost = 3)
==>
var q: parity_t;
begin
  q := probe.parity;
  if q = bank_parity then
    error "probe of the current parity";
  end;

  clean_if_closing(probe.line, q);

  probe_lost := 0;
  undefine probe;
  probe.valid := false;
end;

-- LOG

rule "log takes entry or flip"
  log_pipe_fill > 0
==>
var x: parity_t;
    q: parity_t;
begin
  x := log_pipe[0].parity;

  if log_pipe[0].kind = LOG_ENTRY then
    if !log[x].open then
      error "entry for a closed log";
    end;
    if log[x].fill < LOG_DEPTH then
      log[x].entry[log[x].fill] := log_pipe[0].line;
      log[x].fill := log[x].fill + 1;
    else
      log[x].overflow := true;
    end;
  else
    q := 1 - x;
    if !log[q].open | log[x].open then
      error "flip with the logs in the wrong state";
    end;
    if walk_mode != WALK_IDLE | start_pending then
      error "flip reached the log during a walk";
    end;
    log[q].open := false;
    reset_log(x, true);
    start_pending := true;
    start_parity := q;
  end;

  pop_log();
end;

-- WALKER

rule "walker starts"
  start_pending
==>
begin
  if walk_mode != WALK_IDLE then
    error "walk start while walking";
  end;
  walk_parity := start_parity;
  if log[walk_parity].overflow then
    walk_mode := WALK_SCAN;
  else
    walk_mode := WALK_LOG;
    walk_read := 0;
  end;
  for l: line_t do
    requested[l] := false;
  end;
  start_pending := false;
  undefine start_parity;
end;

rule "walker probes logged line"
  walk_mode = WALK_LOG & !probe.valid & walk_read < log[walk_parity].fill
==>
begin
  probe.valid := true;
  probe.kind := PROBE_LINE;
  probe.line := log[walk_parity].entry[walk_read];
  probe.parity := walk_parity;
  walk_read := walk_read + 1;
end;

-- The scan order of rows is left free.
ruleset r: line_t do
  rule "walker probes row"
    walk_mode = WALK_SCAN & !probe.valid & !scanned[r]
  ==>
  begin
    probe.valid := true;
    probe.kind := PROBE_ROW;
    probe.line := r;
    probe.parity := walk_parity;
    scanned[r] := true;
  end;
end;

rule "walker drains"
  !probe.valid &
  ((walk_mode = WALK_LOG & walk_read = log[walk_parity].fill) |
   (walk_mode = WALK_SCAN & forall l: line_t do scanned[l] end))
==>
begin
  walk_mode := WALK_DRAIN;
  undefine walk_read;
  for l: line_t do
    scanned[l] := false;
  end;
end;

rule "walker ends walk"
  walk_mode = WALK_DRAIN & cr_fill = 0
==>
begin
  assert !any_dirty_in(walk_parity) "line dirty in the closing parity after its walk";
  assert !done_pending "walk end while the previous one is in flight";
  walk_mode := WALK_IDLE;
  undefine walk_parity;
  done_pending := true;
end;

-- PROPERTIES

invariant "counts match the dirty lines"
  forall l: line_t do forall x: parity_t do
    dirty_count[l][x] = row_dirty_in(l, x)
  end end;

invariant "queued clean requests are requested lines"
  forall i: cr_index_t do
    i >= cr_fill | requested[cr_queue[i]]
  end;

invariant "queued clean requests are distinct"
  forall i: cr_index_t do forall j: cr_index_t do
    i >= j | j >= cr_fill | cr_queue[i] != cr_queue[j]
  end end;

invariant "clean requests only during a walk"
  cr_fill = 0 | walk_mode != WALK_IDLE;

invariant "bank and top agree outside a flip"
  flip_pending | bank_parity = top_parity;

invariant "only the current log is open outside a flip"
  flip_pending | log_pipe_fill > 0 |
  (log[bank_parity].open & !log[1 - bank_parity].open);

invariant "probe only during a walk"
  !probe.valid | walk_mode = WALK_LOG | walk_mode = WALK_SCAN;

invariant "probe slot count idle without a probe"
  probe.valid | probe_lost = 0;

liveness "walk ends"
  walk_mode = WALK_IDLE & !top_busy;

liveness "slice event is taken"
  !ingress.valid;

-- COVERAGE

cover "overflow walk"
  walk_mode = WALK_SCAN;

cover "logged line skipped"
  walk_mode = WALK_LOG & walk_read > 0 & !probe.valid & cr_fill = 0 &
  forall l: line_t do !requested[l] end;

cover "probe takes the fourth slot"
  probe_eligible() & probe_lost = 3 & ingress.valid;

cover "probe waits for room in the queue"
  probe.valid & !probe_eligible() & ingress.valid;

cover "entry of the closing parity after the top flipped"
  flip_pending & log_pipe_fill > 0;

cover "slice blocked with clean requests queued"
  slice_waiting & cr_fill = CR_DEPTH;

-- Message model of the CDU: cores, one bank, pending set, abort walker and task unit

-- Every line is in the same set of the same bank. Each task ID has its own
-- core port, and an ID that is begun again keeps its port.
const
  TASK_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  SLOT_COUNT: 1;
  LOG_DEPTH: 2;
  CHILD_LIMIT: 1;
  TIME_COUNT: 2;
  BEGIN_LIMIT: 3;
  ACCESS_LIMIT: 2;
  PORT_DEPTH: 2;
  PROBE_DEPTH: 2;
  COMPLETION: true;
  NONSPEC: false;

  -- earlier rules, off as specified
  KEEP_STALE_COMMIT: false;
  EARLY_COMMIT: false;

  -- candidate rule for the third counterexample
  LATER_BEGIN: true;

type
  task_t: 0..TASK_COUNT-1;
  parent_t: 0..TASK_COUNT;
  line_t: 0..LINE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  way_index_t: 0..WAY_COUNT;
  slot_t: 0..SLOT_COUNT-1;
  slot_index_t: 0..SLOT_COUNT;
  time_t: 0..TIME_COUNT-1;
  child_t: 0..CHILD_LIMIT-1;
  child_count_t: 0..CHILD_LIMIT;
  log_count_t: 0..LOG_DEPTH;
  port_index_t: 0..PORT_DEPTH-1;
  port_count_t: 0..PORT_DEPTH;
  probe_index_t: 0..PROBE_DEPTH-1;
  probe_count_t: 0..PROBE_DEPTH;

  op_t: enum { op_read, op_write, op_nsread, op_nswrite };
  status_t: enum { st_granted, st_granted_aborted, st_capacity, st_capacity_aborted,
                   st_aborting, st_log_overflow, st_child_full, st_error };
  task_state_t: enum { task_free, task_running, task_aborting, task_committing };
  phase_t: enum { walk_idle, walk_drain, walk_probe, walk_children, walk_report };
  overflow_t: enum { overflow_none, overflow_owed, overflow_sent };
  core_phase_t: enum { core_idle, core_begun, core_active, core_stopped, core_offered, core_committed };

  entry_t: record
    task: task_t;
    timestamp: time_t;
    write: boolean;
  end;

  way_record_t: record
    line: line_t;
    entries: array [slot_t] of entry_t;
  end;

  lookup_t: record
    task: task_t;
    op: op_t;
    line: line_t;
    timestamp: time_t;
    epoch: boolean;
  end;

  port_queue_t: record
    count: port_count_t;
    items: array [port_index_t] of lookup_t;
  end;

  probe_t: record
    rollback: boolean;
    overflow: boolean;
    task: task_t;
    timestamp: time_t;
    line: line_t;
  end;

  begin_slot_t: record
    valid: boolean;
    epoch: boolean;
    child: child_t;
  end;

  walker_t: record
    phase: phase_t;
    commit: boolean;
    task: task_t;
    sent: array [line_t] of boolean;
    outstanding: log_count_t;
  end;

  core_t: record
    phase: core_phase_t;
    timestamp: time_t;
    parent: parent_t;
    outstanding: port_count_t;
    accesses: 0..ACCESS_LIMIT;
    aborted: boolean;
  end;

var
  -- bank
  bank: array [way_t] of way_record_t;
  ports: array [task_t] of port_queue_t;
  probes: record count: probe_count_t; items: array [probe_index_t] of probe_t; end;

  -- top
  state: array [task_t] of task_state_t;
  pending: array [task_t] of boolean;
  timestamp: array [task_t] of time_t;
  parent: array [task_t] of parent_t;
  log: array [task_t] of array [line_t] of boolean;
  log_count: array [task_t] of log_count_t;
  children: array [task_t] of array [child_t] of task_t;
  child_count: array [task_t] of child_count_t;
  begin_slot: array [task_t] of begin_slot_t;
  overflow: array [task_t] of array [line_t] of overflow_t;
  overflow_epoch: array [task_t] of array [line_t] of boolean;
  epoch: boolean;
  walker: walker_t;
  commit_buffer: record full: boolean; task: task_t; end;

  -- task unit and cores
  core: array [task_t] of core_t;
  commit_link: record valid: boolean; task: task_t; end;
  begins: 0..BEGIN_LIMIT;
  commit_floor: time_t;
  commit_offered: boolean;

  -- data history, used only by the checks
  written: array [line_t] of array [task_t] of boolean;
  read: array [line_t] of array [task_t] of boolean;
  depends: array [task_t] of array [task_t] of boolean;
  committed_reader: array [task_t] of boolean;

-- functions

function way_of(line: line_t): way_index_t;
var
  result: way_index_t;
begin
  result := WAY_COUNT;
  for w: way_t do
    if !isundefined(bank[w].line) then
      if bank[w].line = line then
        result := w;
      end;
    end;
  end;
  return result;
end;

function way_empty(w: way_t): boolean;
begin
  return forall s: slot_t do isundefined(bank[w].entries[s].task) end;
end;

function live(t: task_t): boolean;
begin
  return state[t] != task_free;
end;

-- the core sends no more requests for the task and has every verdict
function finished(t: task_t): boolean;
begin
  return core[t].outstanding = 0
         & (core[t].phase = core_stopped | core[t].phase = core_offered | core[t].phase = core_committed
            | (core[t].phase = core_active & core[t].accesses = ACCESS_LIMIT));
end;

function old_epoch_in_flight(): boolean;
begin
  return exists t: task_t do
           (exists i: port_index_t do i < ports[t].count & ports[t].items[i].epoch != epoch end)
           | (begin_slot[t].valid & begin_slot[t].epoch != epoch)
           | (exists l: line_t do overflow[t][l] != overflow_none & overflow_epoch[t][l] != epoch end)
         end;
end;

function has_entry(t: task_t): boolean;
begin
  return exists w: way_t do exists s: slot_t do
           !isundefined(bank[w].entries[s].task) & bank[w].entries[s].task = t
         end end;
end;

procedure accept_victim(t: task_t);
begin
  if state[t] = task_running then
    pending[t] := true;
  end;
end;

procedure clear_core(t: task_t);
begin
  core[t].phase := core_idle;
  undefine core[t].timestamp;
  undefine core[t].parent;
  core[t].accesses := 0;
  core[t].aborted := false;
end;

-- core side of a verdict or report

procedure core_begin_verdict(t: task_t; status: status_t);
begin
  assert core[t].phase = core_begun "begin verdict not expected";
  switch status
  case st_granted:
    core[t].phase := core_active;
  case st_aborting:
    core[t].phase := core_stopped;
    core[t].aborted := true;
  case st_child_full:
    clear_core(t);
  else
    error "begin refused although the task unit kept its rules";
  end;
end;

procedure core_access_verdict(t: task_t; status: status_t);
begin
  assert core[t].outstanding > 0 "verdict without a request";
  core[t].outstanding := core[t].outstanding - 1;
  switch status
  case st_aborting, st_log_overflow:
    core[t].aborted := true;
    if core[t].phase = core_active then
      core[t].phase := core_stopped;
    end;
  case st_error, st_child_full:
    error "access refused with error although the task unit kept its rules";
  else
  end;
end;

procedure core_report(t: task_t; commit: boolean);
begin
  if commit then
    assert core[t].phase = core_committed "commit report not expected";
  else
    assert core[t].phase = core_active | core[t].phase = core_stopped
         | core[t].phase = core_offered | core[t].phase = core_committed
         "abort report not expected";
  end;
  clear_core(t);
end;

-- bank lookup and the top's handling of its verdict

procedure lookup(request: lookup_t);
var
  victims: array [task_t] of boolean;
  w: way_index_t;
  own: slot_index_t;
  free_slot: slot_index_t;
  latest: slot_index_t;
  chosen: way_index_t;
  status: status_t;
  first: boolean;
  write: boolean;
  granted: boolean;
  aborted_any: boolean;
  t: task_t;
  ts: time_t;
begin
  t := request.task;
  ts := request.timestamp;
  write := request.op = op_write | request.op = op_nswrite;
  first := false;
  for v: task_t do
    victims[v] := false;
  end;
  w := way_of(request.line);

  -- conflicts
  if w < WAY_COUNT then
    for s: slot_t do
      if !isundefined(bank[w].entries[s].task) then
        if bank[w].entries[s].task != t & bank[w].entries[s].timestamp > ts
           & (bank[w].entries[s].write | write) then
          victims[bank[w].entries[s].task] := true;
        end;
      end;
    end;
  end;

  if request.op = op_nsread | request.op = op_nswrite then
    status := st_granted;
  elsif w < WAY_COUNT then
    own := SLOT_COUNT;
    free_slot := SLOT_COUNT;
    for s: slot_t do
      if isundefined(bank[w].entries[s].task) then
        if free_slot = SLOT_COUNT then
          free_slot := s;
        end;
      elsif bank[w].entries[s].task = t then
        own := s;
      end;
    end;

    -- merge
    if own < SLOT_COUNT then
      if write then
        bank[w].entries[own].write := true;
      end;
      status := st_granted;

    -- new entry
    elsif free_slot < SLOT_COUNT then
      bank[w].entries[free_slot].task := t;
      bank[w].entries[free_slot].timestamp := ts;
      bank[w].entries[free_slot].write := write;
      status := st_granted;
      first := true;

    -- no free slot
    else
      latest := 0;
      for s: slot_t do
        if bank[w].entries[s].timestamp > bank[w].entries[latest].timestamp then
          latest := s;
        end;
      end;
      if bank[w].entries[latest].timestamp > ts then
        victims[bank[w].entries[latest].task] := true;
      end;
      status := st_capacity;
    end;

  -- new line
  else
    chosen := WAY_COUNT;
    for v: way_t do
      if chosen = WAY_COUNT & isundefined(bank[v].line) then
        chosen := v;
      end;
    end;
    if chosen < WAY_COUNT then
      bank[chosen].line := request.line;
      bank[chosen].entries[0].task := t;
      bank[chosen].entries[0].timestamp := ts;
      bank[chosen].entries[0].write := write;
      status := st_granted;
      first := true;
    else
      for v: way_t do
        if chosen = WAY_COUNT then
          if forall s: slot_t do
               isundefined(bank[v].entries[s].task) | bank[v].entries[s].timestamp > ts
             end then
            chosen := v;
          end;
        end;
      end;
      if chosen < WAY_COUNT then
        for s: slot_t do
          if !isundefined(bank[chosen].entries[s].task) then
            victims[bank[chosen].entries[s].task] := true;
          end;
        end;
      end;
      status := st_capacity;
    end;
  end;

  -- every victim is named, only running ones are sent on to be aborted
  aborted_any := false;
  for v: task_t do
    if victims[v] then
      aborted_any := true;
      if state[v] = task_running then
        pending[v] := true;
      end;
    end;
  end;
  if aborted_any then
    if status = st_granted then
      status := st_granted_aborted;
    else
      status := st_capacity_aborted;
    end;
  end;
  granted := status = st_granted | status = st_granted_aborted;

  -- data checks on a granted access
  if granted then
    for v: task_t do
      if v != t & live(v) then
        if (written[request.line][v] | (write & read[request.line][v])) & timestamp[v] > ts then
          assert pending[v] | state[v] = task_aborting
            "a later task's access was hidden from an earlier one";
          assert status = st_granted_aborted
            "a later task's access was not named in the verdict";
        end;
        if !write & written[request.line][v] & timestamp[v] <= ts then
          depends[t][v] := true;
        end;
      end;
    end;
    if request.op = op_read then
      read[request.line][t] := true;
    end;
    if request.op = op_write then
      written[request.line][t] := true;
    end;
  end;

  -- log append or overflow
  if first & log_count[t] = LOG_DEPTH then
    if state[t] = task_running then
      pending[t] := true;
    end;
    overflow[t][request.line] := overflow_owed;
    overflow_epoch[t][request.line] := request.epoch;
  else
    if first then
      log[t][request.line] := true;
      log_count[t] := log_count[t] + 1;
    end;
    core_access_verdict(t, status);
  end;
end;

-- bank probe and the top's handling of its completion

procedure probe(request: probe_t);
var
  w: way_index_t;
  own: slot_index_t;
  wrote: boolean;
  t: task_t;
begin
  t := request.task;
  w := way_of(request.line);
  own := SLOT_COUNT;
  wrote := false;
  if w < WAY_COUNT then
    for s: slot_t do
      if !isundefined(bank[w].entries[s].task) then
        if bank[w].entries[s].task = t then
          own := s;
          wrote := bank[w].entries[s].write;
        end;
      end;
    end;
    if own < SLOT_COUNT then
      undefine bank[w].entries[own];
    end;

    -- rollback of a write, or of an entry that is gone
    if request.rollback & (own = SLOT_COUNT | wrote) then
      for s: slot_t do
        if !isundefined(bank[w].entries[s].task) then
          if bank[w].entries[s].timestamp >= request.timestamp then
            accept_victim(bank[w].entries[s].task);
          end;
        end;
      end;
    end;

    if way_empty(w) then
      undefine bank[w];
    end;
  end;

  written[request.line][t] := false;
  read[request.line][t] := false;

  if request.overflow then
    overflow[t][request.line] := overflow_none;
    undefine overflow_epoch[t][request.line];
    core_access_verdict(t, st_log_overflow);
  else
    walker.outstanding := walker.outstanding - 1;
  end;
end;

-- start state

startstate "reset"
begin
  undefine bank;
  for t: task_t do
    ports[t].count := 0;
    undefine ports[t].items;
    state[t] := task_free;
    pending[t] := false;
    undefine timestamp[t];
    undefine parent[t];
    for l: line_t do
      log[t][l] := false;
      overflow[t][l] := overflow_none;
      undefine overflow_epoch[t][l];
    end;
    log_count[t] := 0;
    undefine children[t];
    child_count[t] := 0;
    begin_slot[t].valid := false;
    undefine begin_slot[t].epoch;
    undefine begin_slot[t].child;
    core[t].outstanding := 0;
    clear_core(t);
    committed_reader[t] := false;
    for u: task_t do
      depends[t][u] := false;
    end;
    for l: line_t do
      written[l][t] := false;
      read[l][t] := false;
    end;
  end;
  probes.count := 0;
  undefine probes.items;
  epoch := false;
  walker.phase := walk_idle;
  walker.commit := false;
  undefine walker.task;
  for l: line_t do
    walker.sent[l] := false;
  end;
  walker.outstanding := 0;
  commit_buffer.full := false;
  undefine commit_buffer.task;
  commit_link.valid := false;
  undefine commit_link.task;
  begins := 0;
  commit_floor := 0;
  commit_offered := false;
end;

-- task unit: begins

ruleset t: task_t; ts: time_t; p: parent_t do
  rule "begin"
    core[t].phase = core_idle & begins < BEGIN_LIMIT & core[t].outstanding = 0
    & ts >= commit_floor & !(LATER_BEGIN & commit_offered & ts = commit_floor) & p != t
    & !(commit_link.valid & commit_link.task = t)
    & !(exists c: task_t do core[c].phase = core_begun & core[c].parent = t end)
    & (p = TASK_COUNT | (core[p].phase = core_active | core[p].phase = core_stopped))
  ==>
  begin
    begins := begins + 1;
    core[t].phase := core_begun;
    core[t].timestamp := ts;
    core[t].parent := p;

    -- checks at the port and task table
    if state[t] != task_free then
      core_begin_verdict(t, st_error);
    elsif p != TASK_COUNT & (state[p] = task_free | state[p] = task_committing) then
      core_begin_verdict(t, st_error);
    elsif p != TASK_COUNT & state[p] = task_aborting then
      state[t] := task_running;
      pending[t] := true;
      timestamp[t] := ts;
      parent[t] := p;
      core_begin_verdict(t, st_aborting);
    elsif p != TASK_COUNT & child_count[p] = CHILD_LIMIT then
      core_begin_verdict(t, st_child_full);
    else
      state[t] := task_running;
      timestamp[t] := ts;
      parent[t] := p;
      if p = TASK_COUNT then
        core_begin_verdict(t, st_granted);
      else
        -- the begin retires only when the child list write is done
        begin_slot[t].valid := true;
        begin_slot[t].epoch := epoch;
        begin_slot[t].child := child_count[p];
        child_count[p] := child_count[p] + 1;
      end;
    end;
  end;
end;

ruleset t: task_t do
  rule "child list write"
    begin_slot[t].valid
  ==>
  begin
    children[parent[t]][begin_slot[t].child] := t;
    begin_slot[t].valid := false;
    undefine begin_slot[t].epoch;
    undefine begin_slot[t].child;
    core_begin_verdict(t, st_granted);
  end;
end;

-- cores: accesses

ruleset t: task_t; l: line_t; o: op_t do
  rule "access"
    core[t].phase = core_active & core[t].accesses < ACCESS_LIMIT
    & core[t].outstanding < PORT_DEPTH & ports[t].count < PORT_DEPTH
    & ((o != op_nsread & o != op_nswrite)
       | NONSPEC & forall u: task_t do core[u].phase = core_idle | u = t | core[u].timestamp >= core[t].timestamp end)
  ==>
  var
    request: lookup_t;
  begin
    core[t].accesses := core[t].accesses + 1;
    core[t].outstanding := core[t].outstanding + 1;
    if state[t] = task_running then
      request.task := t;
      request.op := o;
      request.line := l;
      request.timestamp := timestamp[t];
      request.epoch := epoch;
      ports[t].items[ports[t].count] := request;
      ports[t].count := ports[t].count + 1;
    elsif state[t] = task_aborting then
      core_access_verdict(t, st_aborting);
    else
      core_access_verdict(t, st_error);
    end;
  end;

  -- commit offer under the rules for the task unit
  rule "commit offer"
    core[t].phase = core_active & core[t].outstanding = 0 & !commit_link.valid
    & forall u: task_t do
        u = t | core[u].phase = core_idle
        | core[u].timestamp > core[t].timestamp
        | (core[u].timestamp = core[t].timestamp
           & (finished(u) | EARLY_COMMIT & core[u].phase != core_begun & core[u].outstanding = 0))
      end
  ==>
  begin
    commit_link.valid := true;
    commit_link.task := t;
    core[t].phase := core_offered;
    if core[t].timestamp > commit_floor then
      commit_floor := core[t].timestamp;
    end;
    if LATER_BEGIN then
      commit_offered := true;
    end;
  end;
end;

-- the task unit may stop a task before its access budget is spent
ruleset t: task_t do
  rule "finish"
    core[t].phase = core_active & core[t].accesses < ACCESS_LIMIT
  ==>
  begin
    core[t].accesses := ACCESS_LIMIT;
  end;
end;

rule "commit accept"
  commit_link.valid & !commit_buffer.full
==>
begin
  commit_buffer.full := KEEP_STALE_COMMIT | state[commit_link.task] = task_running;
  if commit_buffer.full then
    commit_buffer.task := commit_link.task;
  end;
  if core[commit_link.task].phase = core_offered then
    core[commit_link.task].phase := core_committed;
  end;
  commit_link.valid := false;
  undefine commit_link.task;
end;

-- bank: probes before lookups

ruleset t: task_t do
  rule "bank lookup"
    ports[t].count > 0 & probes.count = 0
  ==>
  var
    request: lookup_t;
  begin
    request := ports[t].items[0];
    for i: port_index_t do
      if i + 1 < ports[t].count then
        ports[t].items[i] := ports[t].items[i + 1];
      end;
    end;
    ports[t].count := ports[t].count - 1;
    undefine ports[t].items[ports[t].count];
    lookup(request);
  end;
end;

rule "bank probe"
  probes.count > 0
==>
var
  request: probe_t;
begin
  request := probes.items[0];
  for i: probe_index_t do
    if i + 1 < probes.count then
      probes.items[i] := probes.items[i + 1];
    end;
  end;
  probes.count := probes.count - 1;
  undefine probes.items[probes.count];
  probe(request);
end;

-- top: overflow rollback

ruleset t: task_t; l: line_t do
  rule "overflow probe"
    overflow[t][l] = overflow_owed & probes.count < PROBE_DEPTH
  ==>
  begin
    probes.items[probes.count].rollback := true;
    probes.items[probes.count].overflow := true;
    probes.items[probes.count].task := t;
    probes.items[probes.count].timestamp := timestamp[t];
    probes.items[probes.count].line := l;
    probes.count := probes.count + 1;
    overflow[t][l] := overflow_sent;
  end;
end;

-- abort walker

ruleset v: task_t do
  rule "walker takes abort"
    walker.phase = walk_idle & pending[v]
  ==>
  begin
    pending[v] := false;
    state[v] := task_aborting;
    epoch := !epoch;
    walker.phase := walk_drain;
    walker.commit := false;
    walker.task := v;
  end;
end;

rule "walker takes commit"
  walker.phase = walk_idle & commit_buffer.full & !(exists v: task_t do pending[v] end)
==>
var
  c: task_t;
begin
  c := commit_buffer.task;
  commit_buffer.full := false;
  undefine commit_buffer.task;
  if state[c] = task_running & !pending[c] then
    state[c] := task_committing;
    epoch := !epoch;
    walker.phase := walk_drain;
    walker.commit := true;
    walker.task := c;
  end;
end;

rule "walker drained"
  walker.phase = walk_drain & !old_epoch_in_flight()
==>
begin
  walker.phase := walk_probe;
end;

ruleset l: line_t do
  rule "walker probe"
    walker.phase = walk_probe & log[walker.task][l] & !walker.sent[l] & probes.count < PROBE_DEPTH
    & forall m: line_t do m >= l | !log[walker.task][m] | walker.sent[m] end
  ==>
  begin
    probes.items[probes.count].rollback := !walker.commit;
    probes.items[probes.count].overflow := false;
    probes.items[probes.count].task := walker.task;
    probes.items[probes.count].timestamp := timestamp[walker.task];
    probes.items[probes.count].line := l;
    probes.count := probes.count + 1;
    walker.sent[l] := true;
    walker.outstanding := walker.outstanding + 1;
  end;
end;

rule "walker probes done"
  walker.phase = walk_probe & walker.outstanding = 0
  & forall l: line_t do !log[walker.task][l] | walker.sent[l] end
==>
begin
  if walker.commit then
    walker.phase := walk_report;
  else
    walker.phase := walk_children;
  end;
end;

rule "walker children"
  walker.phase = walk_children
==>
begin
  for i: child_t do
    if i < child_count[walker.task] then
      if !isundefined(children[walker.task][i]) then
        alias c: children[walker.task][i] do
          if state[c] = task_running & parent[c] = walker.task then
            pending[c] := true;
          end;
        end;
      end;
    end;
  end;
  walker.phase := walk_report;
end;

-- report link
rule "report"
  walker.phase = walk_report
==>
var
  v: task_t;
begin
  v := walker.task;

  -- records and data of the task are gone
  assert !has_entry(v) "an entry survives its task's report";
  assert forall l: line_t do !written[l][v] & !read[l][v] end
    "an access of the task was never removed from its record";
  assert ports[v].count = 0 & !begin_slot[v].valid
    & forall l: line_t do overflow[v][l] = overflow_none end
    "a request of the task is still in flight at its report";

  -- readers of an aborted task's data are aborted too
  if walker.commit then
    for r: task_t do
      if depends[v][r] & live(r) & r != v then
        committed_reader[r] := true;
      end;
    end;
    for r: task_t do
      depends[r][v] := false;
    end;
  else
    assert !committed_reader[v] "a committed task read data of an aborted task";
    for r: task_t do
      if depends[r][v] then
        assert live(r) & (pending[r] | state[r] = task_aborting)
          "a reader of an aborted task's data is not aborted";
      end;
      depends[r][v] := false;
    end;
  end;
  committed_reader[v] := false;
  for u: task_t do
    depends[v][u] := false;
  end;

  core_report(v, walker.commit);

  -- a waiting commit dies with its task's abort
  if !KEEP_STALE_COMMIT & !walker.commit & commit_buffer.full then
    if commit_buffer.task = v then
      commit_buffer.full := false;
      undefine commit_buffer.task;
    end;
  end;

  state[v] := task_free;
  undefine timestamp[v];
  undefine parent[v];
  for l: line_t do
    log[v][l] := false;
    walker.sent[l] := false;
  end;
  log_count[v] := 0;
  undefine children[v];
  child_count[v] := 0;
  walker.phase := walk_idle;
  walker.commit := false;
  undefine walker.task;
end;

-- quiet state, so that a finished run is not taken for a deadlock
rule "quiet"
  walker.phase = walk_idle & !commit_buffer.full & !commit_link.valid & probes.count = 0
  & forall t: task_t do
      !pending[t] & ports[t].count = 0 & !begin_slot[t].valid
      & forall l: line_t do overflow[t][l] = overflow_none end
    end
==>
begin
end;

invariant "pending only while running"
  forall t: task_t do pending[t] -> state[t] = task_running end;

invariant "walker holds a live task"
  walker.phase != walk_idle -> live(walker.task);

invariant "a waiting commit names a running task"
  !KEEP_STALE_COMMIT & commit_buffer.full
  -> state[commit_buffer.task] = task_running
     | state[commit_buffer.task] = task_aborting & walker.phase != walk_idle
       & walker.task = commit_buffer.task;

invariant "no entry of a free task"
  forall t: task_t do state[t] = task_free -> !has_entry(t) end;

invariant "a line sits in one way"
  forall v: way_t do forall w: way_t do
    v = w | isundefined(bank[v].line) | isundefined(bank[w].line) | bank[v].line != bank[w].line
  end end;

liveness "every request, abort and commit completes and every task is reported"
  !COMPLETION
  | walker.phase = walk_idle & !commit_buffer.full & !commit_link.valid & probes.count = 0
  & forall t: task_t do
      !pending[t] & ports[t].count = 0 & !begin_slot[t].valid & core[t].outstanding = 0
      & core[t].phase = core_idle & state[t] = task_free
    end;

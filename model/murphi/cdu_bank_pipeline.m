-- Cycle model of one CDU bank with the top's port checks, drain and abort walker

-- One rule is one clk edge. Every register is computed from its value before
-- the edge, so stages are updated from the back of the pipeline to the front.
-- Two tasks run on two core ports (task t on port t). All lines are in one set.
const
  TASK_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  SLOT_COUNT: 3;
  LOG_DEPTH: 1;
  TIME_COUNT: 2;
  BEGIN_LIMIT: 2;
  ACCESS_LIMIT: 2;
  QUEUE_DEPTH: 1;
  PROBE_DEPTH: 2;
  COMPLETION: true;

  -- earlier rules, off as specified
  KEEP_STALE_COMMIT: false;
  EARLY_COMMIT: false;

  -- candidate rule for the third counterexample
  LATER_BEGIN: true;

type
  task_t: 0..TASK_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  way_index_t: 0..WAY_COUNT;
  slot_t: 0..SLOT_COUNT-1;
  slot_index_t: 0..SLOT_COUNT;
  time_t: 0..TIME_COUNT-1;
  log_count_t: 0..LOG_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  probe_index_t: 0..PROBE_DEPTH-1;
  probe_count_t: 0..PROBE_DEPTH;
  flight_t: 0..TASK_COUNT * (QUEUE_DEPTH + 2);

  -- core port input of one cycle: idle, read or write of a line, begin, commit offer
  action_t: 0..2 * LINE_COUNT + TIME_COUNT + 1;

  status_t: enum { st_granted, st_granted_aborted, st_capacity, st_capacity_aborted,
                   st_aborting, st_log_overflow, st_error };
  task_state_t: enum { task_free, task_running, task_aborting, task_committing };
  phase_t: enum { walk_idle, walk_drain, walk_probe, walk_report };
  overflow_t: enum { overflow_none, overflow_owed, overflow_sent };
  core_phase_t: enum { core_idle, core_active, core_stopped, core_offered, core_committed };
  stage_t: enum { stage_none, stage_lookup, stage_probe };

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
    write: boolean;
    line: line_t;
    timestamp: time_t;
    epoch: boolean;
  end;

  probe_t: record
    rollback: boolean;
    overflow: boolean;
    task: task_t;
    timestamp: time_t;
    line: line_t;
  end;

  -- verdict or probe completion on its way from the bank to the top
  result_t: record
    kind: stage_t;
    lookup: lookup_t;
    probe: probe_t;
    status: status_t;
    first: boolean;
    victims: array [task_t] of boolean;
  end;

  core_t: record
    phase: core_phase_t;
    timestamp: time_t;
    outstanding: 0..QUEUE_DEPTH + 2;
    accesses: 0..ACCESS_LIMIT;
  end;

var
  odd: boolean;

  -- bank
  memory: array [way_t] of way_record_t;
  crossbar: array [task_t] of lookup_t;
  crossbar_valid: array [task_t] of boolean;
  queue: array [task_t] of record count: queue_count_t; items: array [queue_index_t] of lookup_t; end;
  probe_crossbar: probe_t;
  probe_crossbar_valid: boolean;
  probe_queue: record count: probe_count_t; items: array [probe_index_t] of probe_t; end;
  turn: task_t;
  stage: stage_t;
  read_lookup: lookup_t;
  read_probe: probe_t;
  result: result_t;

  -- top
  state: array [task_t] of task_state_t;
  pending: array [task_t] of boolean;
  timestamp: array [task_t] of time_t;
  log: array [task_t] of array [line_t] of boolean;
  log_count: array [task_t] of log_count_t;
  overflow: array [task_t] of array [line_t] of overflow_t;
  overflow_epoch: array [task_t] of array [line_t] of boolean;
  epoch: boolean;
  in_flight: array [boolean] of flight_t;
  walker_phase: phase_t;
  walker_commit: boolean;
  walker_task: task_t;
  walker_sent: array [line_t] of boolean;
  walker_outstanding: log_count_t;
  commit_buffer_full: boolean;
  commit_buffer_task: task_t;

  -- task unit and cores
  core: array [task_t] of core_t;
  commit_valid: boolean;
  commit_task: task_t;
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
  found: way_index_t;
begin
  found := WAY_COUNT;
  for w: way_t do
    if !isundefined(memory[w].line) then
      if memory[w].line = line then
        found := w;
      end;
    end;
  end;
  return found;
end;

function has_entry(t: task_t): boolean;
begin
  return exists w: way_t do exists s: slot_t do
           !isundefined(memory[w].entries[s].task) & memory[w].entries[s].task = t
         end end;
end;

function live(t: task_t): boolean;
begin
  return state[t] != task_free;
end;

function lookups_of(t: task_t): boolean;
begin
  return crossbar_valid[t] | queue[t].count > 0
         | (stage = stage_lookup & read_lookup.task = t)
         | (result.kind = stage_lookup & result.lookup.task = t);
end;

-- the core sends no more requests for the task and has every verdict
function finished(t: task_t): boolean;
begin
  return core[t].outstanding = 0
         & (core[t].phase = core_stopped | core[t].phase = core_offered | core[t].phase = core_committed
            | (core[t].phase = core_active & core[t].accesses = ACCESS_LIMIT));
end;

procedure clear_core(t: task_t);
begin
  core[t].phase := core_idle;
  undefine core[t].timestamp;
  core[t].accesses := 0;
end;

procedure core_verdict(t: task_t; status: status_t);
begin
  assert core[t].outstanding > 0 "verdict without a request";
  core[t].outstanding := core[t].outstanding - 1;
  switch status
  case st_aborting, st_log_overflow:
    if core[t].phase = core_active then
      core[t].phase := core_stopped;
    end;
  case st_error:
    error "access refused with error although the task unit kept its rules";
  else
  end;
end;

-- odd edge: compare, slot choice, merge and write-back of a lookup

procedure lookup(request: lookup_t);
var
  w: way_index_t;
  own: slot_index_t;
  free_slot: slot_index_t;
  latest: slot_index_t;
  chosen: way_index_t;
  t: task_t;
  ts: time_t;
begin
  t := request.task;
  ts := request.timestamp;
  result.kind := stage_lookup;
  result.lookup := request;
  result.first := false;
  for v: task_t do
    result.victims[v] := false;
  end;
  w := way_of(request.line);

  -- conflicts
  if w < WAY_COUNT then
    for s: slot_t do
      if !isundefined(memory[w].entries[s].task) then
        if memory[w].entries[s].task != t & memory[w].entries[s].timestamp > ts
           & (memory[w].entries[s].write | request.write) then
          result.victims[memory[w].entries[s].task] := true;
        end;
      end;
    end;
  end;

  if w < WAY_COUNT then
    own := SLOT_COUNT;
    free_slot := SLOT_COUNT;
    for s: slot_t do
      if isundefined(memory[w].entries[s].task) then
        if free_slot = SLOT_COUNT then
          free_slot := s;
        end;
      elsif memory[w].entries[s].task = t then
        own := s;
      end;
    end;

    -- merge
    if own < SLOT_COUNT then
      if request.write then
        memory[w].entries[own].write := true;
      end;
      result.status := st_granted;

    -- new entry
    elsif free_slot < SLOT_COUNT then
      memory[w].entries[free_slot].task := t;
      memory[w].entries[free_slot].timestamp := ts;
      memory[w].entries[free_slot].write := request.write;
      result.status := st_granted;
      result.first := true;

    -- no free slot
    else
      latest := 0;
      for s: slot_t do
        if memory[w].entries[s].timestamp > memory[w].entries[latest].timestamp then
          latest := s;
        end;
      end;
      if memory[w].entries[latest].timestamp > ts then
        result.victims[memory[w].entries[latest].task] := true;
      end;
      result.status := st_capacity;
    end;

  -- new line
  else
    chosen := WAY_COUNT;
    for v: way_t do
      if chosen = WAY_COUNT & isundefined(memory[v].line) then
        chosen := v;
      end;
    end;
    if chosen < WAY_COUNT then
      memory[chosen].line := request.line;
      memory[chosen].entries[0].task := t;
      memory[chosen].entries[0].timestamp := ts;
      memory[chosen].entries[0].write := request.write;
      result.status := st_granted;
      result.first := true;
    else
      for v: way_t do
        if chosen = WAY_COUNT then
          if forall s: slot_t do
               isundefined(memory[v].entries[s].task) | memory[v].entries[s].timestamp > ts
             end then
            chosen := v;
          end;
        end;
      end;
      if chosen < WAY_COUNT then
        for s: slot_t do
          if !isundefined(memory[chosen].entries[s].task) then
            result.victims[memory[chosen].entries[s].task] := true;
          end;
        end;
      end;
      result.status := st_capacity;
    end;
  end;
end;

-- odd edge: a probe removes the task's entry and may abort later accessors

procedure probe(request: probe_t);
var
  w: way_index_t;
  own: slot_index_t;
  wrote: boolean;
begin
  result.kind := stage_probe;
  result.probe := request;
  result.first := false;
  for v: task_t do
    result.victims[v] := false;
  end;
  w := way_of(request.line);
  own := SLOT_COUNT;
  wrote := false;
  if w < WAY_COUNT then
    for s: slot_t do
      if !isundefined(memory[w].entries[s].task) then
        if memory[w].entries[s].task = request.task then
          own := s;
          wrote := memory[w].entries[s].write;
        end;
      end;
    end;
    if own < SLOT_COUNT then
      undefine memory[w].entries[own];
    end;
    if request.rollback & (own = SLOT_COUNT | wrote) then
      for s: slot_t do
        if !isundefined(memory[w].entries[s].task) then
          if memory[w].entries[s].timestamp >= request.timestamp then
            result.victims[memory[w].entries[s].task] := true;
          end;
        end;
      end;
    end;
    if forall s: slot_t do isundefined(memory[w].entries[s].task) end then
      undefine memory[w];
    end;
  end;
end;

-- top: verdict capture, pending set, log and retirement

procedure capture();
var
  t: task_t;
  l: line_t;
  status: status_t;
  aborted_any: boolean;
  granted: boolean;
begin
  -- every victim is named, only running ones are sent on to be aborted
  aborted_any := false;
  for v: task_t do
    if result.victims[v] then
      aborted_any := true;
      if state[v] = task_running then
        pending[v] := true;
      end;
    end;
  end;

  if result.kind = stage_lookup then
    t := result.lookup.task;
    l := result.lookup.line;
    status := result.status;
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
          if (written[l][v] | (result.lookup.write & read[l][v])) & timestamp[v] > result.lookup.timestamp then
            assert pending[v] | state[v] = task_aborting
              "a later task's access was hidden from an earlier one";
            assert status = st_granted_aborted
              "a later task's access was not named in the verdict";
          end;
          if !result.lookup.write & written[l][v] & timestamp[v] <= result.lookup.timestamp then
            depends[t][v] := true;
          end;
        end;
      end;
      if result.lookup.write then
        written[l][t] := true;
      else
        read[l][t] := true;
      end;
    end;

    -- log append, or overflow and its rollback before the request retires
    if result.first & log_count[t] = LOG_DEPTH then
      if state[t] = task_running then
        pending[t] := true;
      end;
      overflow[t][l] := overflow_owed;
      overflow_epoch[t][l] := result.lookup.epoch;
    else
      if result.first then
        log[t][l] := true;
        log_count[t] := log_count[t] + 1;
      end;
      in_flight[result.lookup.epoch] := in_flight[result.lookup.epoch] - 1;
      core_verdict(t, status);
    end;
  else
    t := result.probe.task;
    l := result.probe.line;
    written[l][t] := false;
    read[l][t] := false;
    if result.probe.overflow then
      overflow[t][l] := overflow_none;
      in_flight[overflow_epoch[t][l]] := in_flight[overflow_epoch[t][l]] - 1;
      undefine overflow_epoch[t][l];
      core_verdict(t, st_log_overflow);
    else
      walker_outstanding := walker_outstanding - 1;
    end;
  end;
  undefine result;
  result.kind := stage_none;
end;

-- top: report transfer and the checks on a finished task

procedure report();
var
  v: task_t;
begin
  v := walker_task;
  assert !has_entry(v) "an entry survives its task's report";
  assert forall l: line_t do !written[l][v] & !read[l][v] end
    "an access of the task was never removed from its record";
  assert !lookups_of(v) & forall l: line_t do overflow[v][l] = overflow_none end
    "a request of the task is still in flight at its report";

  if walker_commit then
    assert core[v].phase = core_committed "commit report not expected";
    for r: task_t do
      if depends[v][r] & live(r) & r != v then
        committed_reader[r] := true;
      end;
      depends[r][v] := false;
    end;
  else
    assert core[v].phase != core_idle "abort report not expected";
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
  clear_core(v);

  -- a waiting commit dies with its task's abort
  if !KEEP_STALE_COMMIT & !walker_commit & commit_buffer_full then
    if commit_buffer_task = v then
      commit_buffer_full := false;
      undefine commit_buffer_task;
    end;
  end;

  state[v] := task_free;
  undefine timestamp[v];
  for l: line_t do
    log[v][l] := false;
    walker_sent[l] := false;
  end;
  log_count[v] := 0;
  walker_phase := walk_idle;
  walker_commit := false;
  undefine walker_task;
end;

-- task unit: which inputs it may drive in a cycle

function access_line(a: action_t): line_t;
begin
  return (a - 1) / 2;
end;

function is_begin(a: action_t): boolean;
begin
  return a > 2 * LINE_COUNT & a <= 2 * LINE_COUNT + TIME_COUNT;
end;

function legal(t: task_t; a: action_t): boolean;
begin
  if a = 0 then
    return true;
  elsif a <= 2 * LINE_COUNT then
    -- the port is ready only with a queue credit
    return core[t].phase = core_active & core[t].accesses < ACCESS_LIMIT
           & core[t].outstanding < QUEUE_DEPTH + 2
           & queue[t].count + (crossbar_valid[t] ? 1 : 0) < QUEUE_DEPTH;
  elsif a <= 2 * LINE_COUNT + TIME_COUNT then
    -- ID reuse rule
    return core[t].phase = core_idle & core[t].outstanding = 0 & begins < BEGIN_LIMIT
           & a - 2 * LINE_COUNT - 1 >= commit_floor
           & !(LATER_BEGIN & commit_offered & a - 2 * LINE_COUNT - 1 = commit_floor)
           & !(commit_valid & commit_task = t);
  else
    -- commit rule
    return core[t].phase = core_active & core[t].outstanding = 0 & !commit_valid
           & forall u: task_t do
               u = t | core[u].phase = core_idle
               | core[u].timestamp > core[t].timestamp
               | (core[u].timestamp = core[t].timestamp
                  & (finished(u) | EARLY_COMMIT & core[u].outstanding = 0))
             end;
  end;
end;

-- one clk edge

procedure clock(actions: array [task_t] of action_t; report_ready: boolean);
var
  request: lookup_t;
  next_probe: probe_t;
  took: boolean;
  p: task_t;
  line: line_t;
  ts: time_t;
  old_epoch: boolean;
  old_state: array [task_t] of task_state_t;
  old_core: array [task_t] of core_t;
begin
  old_state := state;
  old_core := core;
  old_epoch := epoch;

  -- report link
  if walker_phase = walk_report & report_ready then
    report();
  end;

  -- walker
  switch walker_phase
  case walk_idle:
    took := false;
    for v: task_t do
      if !took & pending[v] then
        took := true;
        pending[v] := false;
        state[v] := task_aborting;
        epoch := !epoch;
        walker_phase := walk_drain;
        walker_commit := false;
        walker_task := v;
      end;
    end;
    if !took & commit_buffer_full then
      p := commit_buffer_task;
      commit_buffer_full := false;
      undefine commit_buffer_task;
      if state[p] = task_running then
        state[p] := task_committing;
        epoch := !epoch;
        walker_phase := walk_drain;
        walker_commit := true;
        walker_task := p;
      end;
    end;
  case walk_drain:
    if in_flight[!epoch] = 0 then
      walker_phase := walk_probe;
    end;
  case walk_probe:
    if walker_outstanding = 0 & forall l: line_t do !log[walker_task][l] | walker_sent[l] end then
      walker_phase := walk_report;
    end;
  else
  end;

  -- bank result into the top, after the walker so that a task taken in this
  -- cycle is already aborting when its victim arrives
  if result.kind != stage_none then
    capture();
  end;

  -- bank: write-back on odd edges, issue and read on even edges
  if odd then
    switch stage
    case stage_lookup:
      lookup(read_lookup);
    case stage_probe:
      probe(read_probe);
    else
    end;
    stage := stage_none;
    undefine read_lookup;
    undefine read_probe;
  else
    if probe_queue.count > 0 then
      stage := stage_probe;
      read_probe := probe_queue.items[0];
      for i: probe_index_t do
        if i + 1 < probe_queue.count then
          probe_queue.items[i] := probe_queue.items[i + 1];
        end;
      end;
      probe_queue.count := probe_queue.count - 1;
      undefine probe_queue.items[probe_queue.count];
    else
      took := false;
      for k: task_t do
        p := (turn + k) % TASK_COUNT;
        if !took & queue[p].count > 0 then
          took := true;
          stage := stage_lookup;
          read_lookup := queue[p].items[0];
          for i: queue_index_t do
            if i + 1 < queue[p].count then
              queue[p].items[i] := queue[p].items[i + 1];
            end;
          end;
          queue[p].count := queue[p].count - 1;
          undefine queue[p].items[queue[p].count];
          turn := (p + 1) % TASK_COUNT;
        end;
      end;
    end;
  end;

  -- ingress
  for t: task_t do
    if crossbar_valid[t] then
      queue[t].items[queue[t].count] := crossbar[t];
      queue[t].count := queue[t].count + 1;
      crossbar_valid[t] := false;
      undefine crossbar[t];
    end;
  end;
  if probe_crossbar_valid then
    probe_queue.items[probe_queue.count] := probe_crossbar;
    probe_queue.count := probe_queue.count + 1;
    probe_crossbar_valid := false;
    undefine probe_crossbar;
  end;

  -- probe send, overflow rollbacks before walker probes, with a probe credit
  if probe_queue.count < PROBE_DEPTH then
    took := false;
    for t: task_t do
      for l: line_t do
        if !took & overflow[t][l] = overflow_owed then
          took := true;
          overflow[t][l] := overflow_sent;
          probe_crossbar.rollback := true;
          probe_crossbar.overflow := true;
          probe_crossbar.task := t;
          probe_crossbar.timestamp := timestamp[t];
          probe_crossbar.line := l;
          probe_crossbar_valid := true;
        end;
      end;
    end;
    if !took & walker_phase = walk_probe then
      for l: line_t do
        if !took & log[walker_task][l] & !walker_sent[l] then
          took := true;
          walker_sent[l] := true;
          walker_outstanding := walker_outstanding + 1;
          probe_crossbar.rollback := !walker_commit;
          probe_crossbar.overflow := false;
          probe_crossbar.task := walker_task;
          probe_crossbar.timestamp := timestamp[walker_task];
          probe_crossbar.line := l;
          probe_crossbar_valid := true;
        end;
      end;
    end;
  end;

  -- commit link, checked against the task state before this edge
  if commit_valid & !commit_buffer_full then
    commit_buffer_full := KEEP_STALE_COMMIT | old_state[commit_task] = task_running;
    if commit_buffer_full then
      commit_buffer_task := commit_task;
    end;
    if core[commit_task].phase = core_offered then
      core[commit_task].phase := core_committed;
    end;
    commit_valid := false;
    undefine commit_task;
  end;

  -- core ports, checked against the task state before this edge
  for t: task_t do
    if actions[t] = 0 then
    elsif actions[t] <= 2 * LINE_COUNT then
      line := access_line(actions[t]);
      core[t].accesses := core[t].accesses + 1;
      core[t].outstanding := core[t].outstanding + 1;
      if old_state[t] = task_running then
        request.task := t;
        request.write := (actions[t] - 1) % 2 = 1;
        request.line := line;
        request.timestamp := timestamp[t];
        request.epoch := old_epoch;
        crossbar[t] := request;
        crossbar_valid[t] := true;
        in_flight[old_epoch] := in_flight[old_epoch] + 1;
      elsif old_state[t] = task_aborting then
        core_verdict(t, st_aborting);
      else
        core_verdict(t, st_error);
      end;
    elsif actions[t] <= 2 * LINE_COUNT + TIME_COUNT then
      ts := actions[t] - 2 * LINE_COUNT - 1;
      begins := begins + 1;
      if old_state[t] = task_free then
        state[t] := task_running;
        timestamp[t] := ts;
        core[t].phase := core_active;
        core[t].timestamp := ts;
      else
        error "begin refused although the task unit kept its rules";
      end;
    else
      -- an abort report on this edge overtakes the commit offer
      commit_valid := true;
      commit_task := t;
      if core[t].phase = core_active then
        core[t].phase := core_offered;
      end;
      if old_core[t].timestamp > commit_floor then
        commit_floor := old_core[t].timestamp;
      end;
      if LATER_BEGIN then
        commit_offered := true;
      end;
    end;
  end;

  odd := !odd;
end;

startstate "reset"
begin
  odd := false;
  undefine memory;
  for t: task_t do
    crossbar_valid[t] := false;
    undefine crossbar[t];
    queue[t].count := 0;
    undefine queue[t].items;
    state[t] := task_free;
    pending[t] := false;
    undefine timestamp[t];
    for l: line_t do
      log[t][l] := false;
      overflow[t][l] := overflow_none;
      undefine overflow_epoch[t][l];
      written[l][t] := false;
      read[l][t] := false;
    end;
    log_count[t] := 0;
    core[t].outstanding := 0;
    clear_core(t);
    committed_reader[t] := false;
    for u: task_t do
      depends[t][u] := false;
    end;
  end;
  probe_crossbar_valid := false;
  undefine probe_crossbar;
  probe_queue.count := 0;
  undefine probe_queue.items;
  turn := 0;
  stage := stage_none;
  undefine read_lookup;
  undefine read_probe;
  undefine result;
  result.kind := stage_none;
  epoch := false;
  in_flight[false] := 0;
  in_flight[true] := 0;
  walker_phase := walk_idle;
  walker_commit := false;
  undefine walker_task;
  for l: line_t do
    walker_sent[l] := false;
  end;
  walker_outstanding := 0;
  commit_buffer_full := false;
  undefine commit_buffer_task;
  commit_valid := false;
  undefine commit_task;
  begins := 0;
  commit_floor := 0;
  commit_offered := false;
end;

ruleset first_action: action_t; second_action: action_t; report_ready: boolean do
  rule "clk edge"
    legal(0, first_action) & legal(1, second_action)
    & !(first_action = 2 * LINE_COUNT + TIME_COUNT + 1 & second_action = 2 * LINE_COUNT + TIME_COUNT + 1)
    & !(is_begin(first_action) & second_action = 2 * LINE_COUNT + TIME_COUNT + 1)
    & !(is_begin(second_action) & first_action = 2 * LINE_COUNT + TIME_COUNT + 1)
    & begins + (is_begin(first_action) ? 1 : 0) + (is_begin(second_action) ? 1 : 0) <= BEGIN_LIMIT
  ==>
  var
    actions: array [task_t] of action_t;
  begin
    actions[0] := first_action;
    actions[1] := second_action;
    clock(actions, report_ready);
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

invariant "a waiting commit names a running task"
  !KEEP_STALE_COMMIT & commit_buffer_full
  -> state[commit_buffer_task] = task_running
     | state[commit_buffer_task] = task_aborting & walker_phase != walk_idle
       & walker_task = commit_buffer_task;

invariant "pending only while running"
  forall t: task_t do pending[t] -> state[t] = task_running end;

invariant "a line sits in one way"
  forall v: way_t do forall w: way_t do
    v = w | isundefined(memory[v].line) | isundefined(memory[w].line) | memory[v].line != memory[w].line
  end end;

invariant "no entry of a free task"
  forall t: task_t do state[t] = task_free -> !has_entry(t) end;

invariant "the bank reads only on even edges"
  stage != stage_none -> odd;

liveness "every request, abort and commit completes and every task is reported"
  !COMPLETION
  | walker_phase = walk_idle & !commit_buffer_full & !commit_valid & probe_queue.count = 0
  & !probe_crossbar_valid & stage = stage_none & result.kind = stage_none
  & forall t: task_t do !pending[t] & core[t].outstanding = 0 & core[t].phase = core_idle & state[t] = task_free end;

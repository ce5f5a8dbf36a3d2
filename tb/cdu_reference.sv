// Reference model of the interface for concurrent traffic, checked against the trace of a run
package cdu_reference;

  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_BEGIN = 2;
  localparam int OP_NSREAD = 3;
  localparam int OP_NSWRITE = 4;

  localparam int GRANTED = 0;
  localparam int GRANTED_ABORTED = 1;
  localparam int CAPACITY = 2;
  localparam int CAPACITY_ABORTED = 3;
  localparam int ABORTING = 4;
  localparam int LOG_OVERFLOW = 5;
  localparam int CHILD_LIST_FULL = 6;
  localparam int ERROR = 7;

  localparam int REPORT_ABORT = 1;
  localparam int REPORT_COMMIT = 2;

  localparam int LOG_LINES = 8;
  localparam int CHILDREN = 8;

  // Orders tried for one verdict or report before the search gives up, and
  // the room in one state for requests ordered ahead of their verdicts,
  // probes applied and tasks named
  localparam int SEARCH_LIMIT = 20000;
  localparam int STATE_ITEMS = 32;

  localparam int LINE_LOGGED = 1;
  localparam int LINE_OVERFLOWED = 2;

  typedef class probe_item;

  class task_life;
    int uid;
    int task_id;
    logic [31:0] stamp;
    task_life parent;
    int begin_cycle;
    int commit_cycle = -1;
    int report_cycle = -1;
    int report_kind = 0;

    // worked out by the check
    logic [36:0] log[$];
    int log_set[$];
    int children;
    string reason = "";
    int walk_seen = -1;
    int last_processed = -1;
    int first_refused = -1;
    int line_state[longint];
    probe_item overflow_probe[longint];
  endclass

  class request_record;
    int uid;
    int port;
    int tag;
    int op;
    int task_id;
    logic [31:0] stamp;
    logic [36:0] line;
    int set_key;
    int accept_cycle;
    int verdict_cycle = -1;
    int status;
    int other;
    task_life life;
    task_life parent_life;
    task_life started;

    // worked out by the check
    int life_uid;
    bit write;
    bit nonspec;
    bit processed;
    bit first_touch;
    bit settled;
    request_record previous;
    probe_item after_probes[$];
  endclass

  class probe_item;
    int index;
    task_life life;
    int life_uid;
    logic [36:0] line;
    bit rollback;
    bit walk;
    int low;
    int high;
    bit settled;
    request_record after_requests[$];
  endclass

  // One state of a set after some order of its lookups and probes. Entries
  // are kept in order of life, so that equal records compare equal whatever
  // slots the design used. A request ordered ahead of its verdict keeps its
  // result (status << 9 | other << 1 | new entry) until the verdict arrives.
  typedef struct {
    bit way_valid[2];
    logic [36:0] way_line[2];
    int count[2];
    int entry_life[2][3];
    bit entry_write[2][3];
    int done_count;
    int done_uid[STATE_ITEMS];
    int done_result[STATE_ITEMS];
    int applied_count;
    int applied[STATE_ITEMS];
    int walked_count;
    int walked[STATE_ITEMS];
    int named_count;
    int named[STATE_ITEMS];
  } order_state;

  typedef struct {
    order_state state;
    int result;
  } outcome;

  class set_checker;
    int key;
    request_record requests[$];
    probe_item probes[$];
    order_state states[$];
    request_record open_requests[$];
    probe_item open_probes[$];
  endclass

  class reference_model;
    task_life lives[$];
    request_record requests[$];
    task_life current[256];
    set_checker sets[int];
    string failures[$];

    // per life, for the search
    logic [31:0] life_stamp[$];
    int life_task[$];
    int life_fate[$];
    bit life_needs_witness[$];
    bit life_witness[$];

    bit forcing;
    bit overfull;
    int verdicts_checked;
    int begins_checked;
    int reports_checked;
    int most_states;
    int searches_cut;
    int free_outcomes;

    // trace, filled in while the bench runs

    function int accept(int port, int tag, int op, int task_id, logic [31:0] stamp, logic [36:0] line, int bank,
                        int cycle);
      request_record request;
      request = new();
      request.uid = requests.size();
      request.port = port;
      request.tag = tag;
      request.op = op;
      request.task_id = task_id;
      request.stamp = stamp;
      request.line = line;
      request.set_key = bank * 256 + int'(line[9:2]);
      request.accept_cycle = cycle;
      request.life = current[task_id];
      request.write = op == OP_WRITE || op == OP_NSWRITE;
      request.nonspec = op == OP_NSREAD || op == OP_NSWRITE;
      if (op == OP_BEGIN && line[8]) request.parent_life = current[line[7:0]];
      requests.push_back(request);
      return request.uid;
    endfunction

    function void verdict(int uid, int status, int other, int cycle);
      request_record request;
      task_life life;
      request = requests[uid];
      request.verdict_cycle = cycle;
      request.status = status;
      request.other = other;
      if (request.op != OP_BEGIN || !(status == GRANTED || status == ABORTING)) return;
      life = new();
      life.uid = lives.size();
      life.task_id = request.task_id;
      life.stamp = request.stamp;
      life.parent = request.line[8] ? request.parent_life : null;
      life.begin_cycle = cycle;
      lives.push_back(life);
      current[request.task_id] = life;
      request.started = life;
    endfunction

    function void commit(int task_id, int cycle);
      if (current[task_id] != null && current[task_id].commit_cycle < 0) current[task_id].commit_cycle = cycle;
    endfunction

    function void report(int kind, int task_id, int cycle);
      if (current[task_id] == null) return;
      current[task_id].report_cycle = cycle;
      current[task_id].report_kind = kind;
      current[task_id] = null;
    endfunction

    // failures

    function void fail(string kind, string message);
      failures.push_back({message, ": ", kind});
    endfunction

    function string describe(request_record request);
      return $sformatf("port %0d tag %h op %0d task %h ts %0d line %h, accepted in cycle %0d, verdict in cycle %0d",
                       request.port, 4'(request.tag), request.op, 8'(request.task_id), request.stamp, request.line,
                       request.accept_cycle, request.verdict_cycle);
    endfunction

    function string life_name(task_life life);
      return $sformatf("task %h (ts %0d, begun in cycle %0d)", 8'(life.task_id), life.stamp, life.begin_cycle);
    endfunction

    // the sorted lists of a state

    function int done_place(const ref order_state state, input int uid);
      for (int i = 0; i < state.done_count; i++) if (state.done_uid[i] == uid) return i;
      return -1;
    endfunction

    function void add_done(ref order_state state, input int uid, input int result);
      int place;
      if (state.done_count == STATE_ITEMS) begin
        overfull = 1'b1;
        return;
      end
      place = state.done_count;
      for (int i = 0; i < state.done_count; i++) begin
        if (state.done_uid[i] > uid) begin
          place = i;
          break;
        end
      end
      for (int i = state.done_count; i > place; i--) begin
        state.done_uid[i] = state.done_uid[i - 1];
        state.done_result[i] = state.done_result[i - 1];
      end
      state.done_uid[place] = uid;
      state.done_result[place] = result;
      state.done_count++;
    endfunction

    function void drop_done(ref order_state state, input int place);
      for (int i = place; i < state.done_count - 1; i++) begin
        state.done_uid[i] = state.done_uid[i + 1];
        state.done_result[i] = state.done_result[i + 1];
      end
      state.done_count--;
    endfunction

    function bit applied_has(const ref order_state state, input int index);
      for (int i = 0; i < state.applied_count; i++) if (state.applied[i] == index) return 1'b1;
      return 1'b0;
    endfunction

    function void add_applied(ref order_state state, input int index);
      int place;
      if (state.applied_count == STATE_ITEMS) begin
        overfull = 1'b1;
        return;
      end
      place = state.applied_count;
      for (int i = 0; i < state.applied_count; i++) begin
        if (state.applied[i] > index) begin
          place = i;
          break;
        end
      end
      for (int i = state.applied_count; i > place; i--) state.applied[i] = state.applied[i - 1];
      state.applied[place] = index;
      state.applied_count++;
    endfunction

    function void drop_applied(ref order_state state, input int index);
      int keep_count;
      keep_count = 0;
      for (int i = 0; i < state.applied_count; i++) begin
        if (state.applied[i] == index) continue;
        state.applied[keep_count] = state.applied[i];
        keep_count++;
      end
      state.applied_count = keep_count;
    endfunction

    function bit walked_has(const ref order_state state, input int life);
      for (int i = 0; i < state.walked_count; i++) if (state.walked[i] == life) return 1'b1;
      return 1'b0;
    endfunction

    function void add_walked(ref order_state state, input int life);
      int place;
      if (walked_has(state, life)) return;
      if (state.walked_count == STATE_ITEMS) begin
        overfull = 1'b1;
        return;
      end
      place = state.walked_count;
      for (int i = 0; i < state.walked_count; i++) begin
        if (state.walked[i] > life) begin
          place = i;
          break;
        end
      end
      for (int i = state.walked_count; i > place; i--) state.walked[i] = state.walked[i - 1];
      state.walked[place] = life;
      state.walked_count++;
    endfunction

    function void drop_walked(ref order_state state, input int life);
      int keep_count;
      keep_count = 0;
      for (int i = 0; i < state.walked_count; i++) begin
        if (state.walked[i] == life) continue;
        state.walked[keep_count] = state.walked[i];
        keep_count++;
      end
      state.walked_count = keep_count;
    endfunction

    function void add_named(ref order_state state, input int life);
      int place;
      for (int i = 0; i < state.named_count; i++) if (state.named[i] == life) return;
      if (state.named_count == STATE_ITEMS) begin
        overfull = 1'b1;
        return;
      end
      place = state.named_count;
      for (int i = 0; i < state.named_count; i++) begin
        if (state.named[i] > life) begin
          place = i;
          break;
        end
      end
      for (int i = state.named_count; i > place; i--) state.named[i] = state.named[i - 1];
      state.named[place] = life;
      state.named_count++;
    endfunction

    // line records

    function int find_way(const ref order_state state, input logic [36:0] line);
      for (int w = 0; w < 2; w++) begin
        if (state.way_valid[w] && state.way_line[w] == line) return w;
      end
      return -1;
    endfunction

    function int find_entry(const ref order_state state, input int way, input int life);
      for (int i = 0; i < state.count[way]; i++) begin
        if (state.entry_life[way][i] == life) return i;
      end
      return -1;
    endfunction

    function void insert_entry(ref order_state state, input int way, input int life, input bit write);
      int place;
      place = state.count[way];
      for (int i = 0; i < state.count[way]; i++) begin
        if (state.entry_life[way][i] > life) begin
          place = i;
          break;
        end
      end
      for (int i = state.count[way]; i > place; i--) begin
        state.entry_life[way][i] = state.entry_life[way][i - 1];
        state.entry_write[way][i] = state.entry_write[way][i - 1];
      end
      state.entry_life[way][place] = life;
      state.entry_write[way][place] = write;
      state.count[way]++;
    endfunction

    function void remove_entry(ref order_state state, input int way, input int slot);
      for (int i = slot; i < state.count[way] - 1; i++) begin
        state.entry_life[way][i] = state.entry_life[way][i + 1];
        state.entry_write[way][i] = state.entry_write[way][i + 1];
      end
      state.count[way]--;
      if (state.count[way] == 0) state.way_valid[way] = 1'b0;
    endfunction

    // A 64-bit hash stands for the whole state when states are compared.
    static function longint mix(longint hash, longint value);
      return (hash ^ value) * 64'd1099511628211;
    endfunction

    function longint state_key(const ref order_state state);
      longint key;
      key = 64'd1469598103934665603;
      for (int w = 0; w < 2; w++) begin
        key = mix(key, state.way_valid[w] ? longint'(state.way_line[w]) : -1);
        for (int i = 0; i < state.count[w]; i++) begin
          key = mix(key, longint'(state.entry_life[w][i]) * 2 + state.entry_write[w][i]);
        end
        key = mix(key, -2);
      end
      for (int i = 0; i < state.done_count; i++) begin
        key = mix(key, longint'(state.done_uid[i]) << 20 | state.done_result[i]);
      end
      key = mix(key, -3);
      for (int i = 0; i < state.applied_count; i++) key = mix(key, state.applied[i]);
      key = mix(key, -4);
      for (int i = 0; i < state.named_count; i++) key = mix(key, state.named[i]);
      return key;
    endfunction

    function string record_text(order_state state, logic [36:0] line);
      string text;
      int way;
      way = find_way(state, line);
      if (way < 0) return "no record";
      text = $sformatf("way %0d holds", way);
      for (int i = 0; i < state.count[way]; i++) begin
        int entry;
        entry = state.entry_life[way][i];
        text = {text, $sformatf(" %s%h@%0d", state.entry_write[way][i] ? "W" : "R", 8'(life_task[entry]),
                                life_stamp[entry])};
      end
      return text;
    endfunction

    // Aborts of the order's lookups and probes. A task that commits is never
    // named while it runs, so an order that names one is not the design's.
    function bit name_victims(ref order_state state, input int victims[4], input int victim_count);
      for (int i = 0; i < victim_count; i++) begin
        if (life_fate[victims[i]] == REPORT_COMMIT && !forcing) return 1'b0;
        if (life_needs_witness[victims[i]] && !walked_has(state, victims[i])) add_named(state, victims[i]);
      end
      return 1'b1;
    endfunction

    function void finish_lookup(order_state state, int victims[4], int victim_count, bit granted, bit first,
                                ref outcome results[$]);
      outcome result;
      int lowest;
      int status;
      result.state = state;
      if (!name_victims(result.state, victims, victim_count)) return;
      lowest = 0;
      for (int i = 0; i < victim_count; i++) begin
        if (i == 0 || life_task[victims[i]] < lowest) lowest = life_task[victims[i]];
      end
      if (granted) status = victim_count != 0 ? GRANTED_ABORTED : GRANTED;
      else status = victim_count != 0 ? CAPACITY_ABORTED : CAPACITY;
      result.result = status << 9 | lowest << 1 | int'(first);
      results.push_back(result);
    endfunction

    // The ordering rules of the interface, in their order. A full record
    // whose latest timestamp is shared gives one result per candidate.
    function void apply_lookup(order_state state, request_record request, ref outcome results[$]);
      int way;
      int own;
      int victims[4];
      int victim_count;
      logic [31:0] latest;

      way = find_way(state, request.line);
      victim_count = 0;

      // conflicts
      if (way >= 0) begin
        for (int i = 0; i < state.count[way]; i++) begin
          int entry;
          entry = state.entry_life[way][i];
          if (entry == request.life_uid) continue;
          if (life_stamp[entry] > request.stamp && (state.entry_write[way][i] || request.write)) begin
            victims[victim_count] = entry;
            victim_count++;
          end
        end
      end

      if (request.nonspec) begin
        finish_lookup(state, victims, victim_count, 1'b1, 1'b0, results);
        return;
      end

      if (way >= 0) begin
        // merge
        own = find_entry(state, way, request.life_uid);
        if (own >= 0) begin
          if (request.write) state.entry_write[way][own] = 1'b1;
          finish_lookup(state, victims, victim_count, 1'b1, 1'b0, results);
          return;
        end

        // new entry
        if (state.count[way] < 3) begin
          insert_entry(state, way, request.life_uid, request.write);
          finish_lookup(state, victims, victim_count, 1'b1, 1'b1, results);
          return;
        end
        latest = 0;
        for (int i = 0; i < 3; i++) begin
          if (life_stamp[state.entry_life[way][i]] > latest) latest = life_stamp[state.entry_life[way][i]];
        end
        if (latest <= request.stamp) begin
          finish_lookup(state, victims, victim_count, 1'b0, 1'b0, results);
          return;
        end
        for (int i = 0; i < 3; i++) begin
          int chosen[4];
          int chosen_count;
          bit already;
          if (life_stamp[state.entry_life[way][i]] != latest) continue;
          chosen = victims;
          chosen_count = victim_count;
          already = 1'b0;
          for (int k = 0; k < victim_count; k++) if (victims[k] == state.entry_life[way][i]) already = 1'b1;
          if (!already) begin
            chosen[chosen_count] = state.entry_life[way][i];
            chosen_count++;
          end
          finish_lookup(state, chosen, chosen_count, 1'b0, 1'b0, results);
        end
        return;
      end

      // new line, in the lowest empty way as the Python model takes it
      for (int w = 0; w < 2; w++) begin
        if (state.way_valid[w]) continue;
        state.way_valid[w] = 1'b1;
        state.way_line[w] = request.line;
        state.count[w] = 0;
        insert_entry(state, w, request.life_uid, request.write);
        finish_lookup(state, victims, victim_count, 1'b1, 1'b1, results);
        return;
      end
      for (int w = 0; w < 2; w++) begin
        bit all_later;
        all_later = 1'b1;
        for (int i = 0; i < state.count[w]; i++) begin
          if (!(life_stamp[state.entry_life[w][i]] > request.stamp)) all_later = 1'b0;
        end
        if (!all_later) continue;
        for (int i = 0; i < state.count[w]; i++) begin
          victims[victim_count] = state.entry_life[w][i];
          victim_count++;
        end
        break;
      end
      finish_lookup(state, victims, victim_count, 1'b0, 1'b0, results);
    endfunction

    function bit apply_probe(ref order_state state, input probe_item probe);
      int way;
      int own;
      int victims[4];
      int victim_count;
      if (probe.walk) add_walked(state, probe.life_uid);
      add_applied(state, probe.index);
      way = find_way(state, probe.line);
      if (way < 0) return 1'b1;
      own = find_entry(state, way, probe.life_uid);
      victim_count = 0;
      if (probe.rollback && (own < 0 || state.entry_write[way][own])) begin
        for (int i = 0; i < state.count[way]; i++) begin
          if (i == own) continue;
          if (life_stamp[state.entry_life[way][i]] >= probe.life.stamp) begin
            victims[victim_count] = state.entry_life[way][i];
            victim_count++;
          end
        end
      end
      if (own >= 0) remove_entry(state, way, own);
      return name_victims(state, victims, victim_count);
    endfunction

    // search over the orders of the requests and probes still in flight

    function bit linearized(const ref order_state state, input request_record request);
      return request.settled || done_place(state, request.uid) >= 0;
    endfunction

    function bit probe_done(const ref order_state state, input probe_item probe);
      return probe.settled || applied_has(state, probe.index);
    endfunction

    function bit request_ready(const ref order_state state, input request_record request);
      if (linearized(state, request)) return 1'b0;
      if (request.previous != null && !linearized(state, request.previous)) return 1'b0;
      foreach (request.after_probes[i]) begin
        if (!probe_done(state, request.after_probes[i])) return 1'b0;
      end
      // the walk drains the task's requests before its probes
      if (walked_has(state, request.life_uid)) return 1'b0;
      return 1'b1;
    endfunction

    function bit probe_ready(set_checker set, const ref order_state state, input probe_item probe);
      if (probe_done(state, probe)) return 1'b0;
      foreach (probe.after_requests[i]) begin
        if (!linearized(state, probe.after_requests[i])) return 1'b0;
      end
      if (probe.walk) begin
        foreach (set.open_requests[i]) begin
          if (set.open_requests[i].life_uid == probe.life_uid && !linearized(state, set.open_requests[i])) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit agrees(request_record request, int result);
      int status;
      int other;
      bit first;
      status = result >> 9;
      other = (result >> 1) & 255;
      first = result[0];
      if (request.status == LOG_OVERFLOW) return first && request.first_touch;
      return status == request.status && other == request.other && first == request.first_touch;
    endfunction

    function void keep(ref order_state results[$], ref bit keys[longint], input order_state state);
      longint key;
      key = state_key(state);
      if (keys.exists(key)) return;
      keys[key] = 1'b1;
      results.push_back(state);
    endfunction

    function void finish_verdict(order_state state, request_record target, ref order_state results[$],
                                 ref bit keys[longint]);
      int place;
      outcome outcomes[$];
      place = done_place(state, target.uid);
      if (place >= 0) begin
        if (!agrees(target, state.done_result[place])) return;
        drop_done(state, place);
        keep(results, keys, state);
        return;
      end
      apply_lookup(state, target, outcomes);
      foreach (outcomes[i]) begin
        if (agrees(target, outcomes[i].result)) keep(results, keys, outcomes[i].state);
      end
    endfunction

    function void finish_report(set_checker set, order_state state, task_life target, ref order_state results[$],
                                ref bit keys[longint]);
      foreach (set.open_probes[i]) begin
        if (set.open_probes[i].life == target && !probe_done(state, set.open_probes[i])) return;
      end
      for (int w = 0; w < 2; w++) begin
        for (int i = 0; i < state.count[w]; i++) begin
          if (state.entry_life[w][i] == target.uid) return;
        end
      end
      foreach (set.open_probes[i]) begin
        if (set.open_probes[i].life == target) drop_applied(state, set.open_probes[i].index);
      end
      drop_walked(state, target.uid);
      keep(results, keys, state);
    endfunction

    function bit target_reached(set_checker set, const ref order_state state, input request_record target_request,
                                input task_life target_life);
      if (target_request != null) return done_place(state, target_request.uid) >= 0;
      foreach (set.open_probes[i]) begin
        if (set.open_probes[i].life == target_life && !probe_done(state, set.open_probes[i])) return 1'b0;
      end
      return 1'b1;
    endfunction

    // A line is stable while it holds an entry that no open probe removes.
    // A lookup of a stable line depends on its own line alone, while one that
    // can miss depends on every entry of the set, because a way is taken only
    // when all its entries are later. So only the items that can change the
    // target's outcome, and what they wait for, are tried ahead of it.
    function bit line_stable(set_checker set, const ref order_state state, input logic [36:0] line);
      int way;
      way = find_way(state, line);
      if (way < 0) return 1'b0;
      for (int i = 0; i < state.count[way]; i++) begin
        bit removable;
        removable = 1'b0;
        foreach (set.open_probes[k]) begin
          if (set.open_probes[k].life_uid == state.entry_life[way][i] && set.open_probes[k].line == line &&
              !probe_done(state, set.open_probes[k])) removable = 1'b1;
        end
        if (!removable) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void interacting(set_checker set, const ref order_state state, input request_record target_request,
                              input task_life target_life, ref request_record near_requests[$],
                              ref probe_item near_probes[$]);
      logic [36:0] lines[$];
      bit taken_request[int];
      bit taken_probe[int];
      bit everything;
      bit changed;

      near_requests.delete();
      near_probes.delete();

      everything = target_request != null && !line_stable(set, state, target_request.line);
      foreach (set.open_requests[i]) begin
        if (everything) break;
        if (set.open_requests[i] != target_request && !linearized(state, set.open_requests[i]) &&
            !line_stable(set, state, set.open_requests[i].line)) everything = 1'b1;
      end
      if (everything) begin
        foreach (set.open_requests[i]) begin
          if (set.open_requests[i] != target_request && !linearized(state, set.open_requests[i])) begin
            near_requests.push_back(set.open_requests[i]);
          end
        end
        foreach (set.open_probes[i]) begin
          if (!probe_done(state, set.open_probes[i])) near_probes.push_back(set.open_probes[i]);
        end
        return;
      end

      if (target_request != null) begin
        lines.push_back(target_request.line);
        foreach (target_request.after_probes[i]) begin
          if (!probe_done(state, target_request.after_probes[i])) begin
            near_probes.push_back(target_request.after_probes[i]);
            taken_probe[target_request.after_probes[i].index] = 1'b1;
          end
        end
      end else begin
        foreach (set.open_probes[i]) begin
          if (set.open_probes[i].life != target_life || probe_done(state, set.open_probes[i])) continue;
          near_probes.push_back(set.open_probes[i]);
          taken_probe[set.open_probes[i].index] = 1'b1;
        end
      end

      do begin
        changed = 1'b0;
        foreach (near_probes[i]) begin
          if (near_probes[i].line inside {lines}) continue;
          lines.push_back(near_probes[i].line);
          changed = 1'b1;
        end
        foreach (near_requests[i]) begin
          if (near_requests[i].line inside {lines}) continue;
          lines.push_back(near_requests[i].line);
          changed = 1'b1;
        end
        foreach (set.open_requests[i]) begin
          request_record request;
          request = set.open_requests[i];
          if (request == target_request || taken_request.exists(request.uid) || linearized(state, request)) continue;
          if (!(request.line inside {lines})) continue;
          near_requests.push_back(request);
          taken_request[request.uid] = 1'b1;
          changed = 1'b1;
        end
        foreach (set.open_probes[i]) begin
          probe_item probe;
          probe = set.open_probes[i];
          if (taken_probe.exists(probe.index) || probe_done(state, probe)) continue;
          if (!(probe.line inside {lines})) continue;
          near_probes.push_back(probe);
          taken_probe[probe.index] = 1'b1;
          changed = 1'b1;
        end

        // what the items taken wait for
        foreach (near_requests[i]) begin
          request_record previous;
          previous = near_requests[i].previous;
          if (previous != null && !linearized(state, previous) && previous != target_request &&
              !taken_request.exists(previous.uid)) begin
            near_requests.push_back(previous);
            taken_request[previous.uid] = 1'b1;
            changed = 1'b1;
          end
          foreach (near_requests[i].after_probes[k]) begin
            probe_item probe;
            probe = near_requests[i].after_probes[k];
            if (probe_done(state, probe) || taken_probe.exists(probe.index)) continue;
            near_probes.push_back(probe);
            taken_probe[probe.index] = 1'b1;
            changed = 1'b1;
          end
        end
        foreach (near_probes[i]) begin
          foreach (near_probes[i].after_requests[k]) begin
            request_record request;
            request = near_probes[i].after_requests[k];
            if (linearized(state, request) || request == target_request || taken_request.exists(request.uid)) continue;
            near_requests.push_back(request);
            taken_request[request.uid] = 1'b1;
            changed = 1'b1;
          end
          if (!near_probes[i].walk) continue;
          foreach (set.open_requests[k]) begin
            request_record request;
            request = set.open_requests[k];
            if (request.life_uid != near_probes[i].life_uid || linearized(state, request) ||
                request == target_request || taken_request.exists(request.uid)) continue;
            near_requests.push_back(request);
            taken_request[request.uid] = 1'b1;
            changed = 1'b1;
          end
        end
      end while (changed);
    endfunction

    function void explore(set_checker set, order_state start, request_record target_request, task_life target_life,
                          ref order_state results[$], ref bit keys[longint]);
      order_state work[$];
      bit visited[longint];
      int tried;
      request_record near_requests[$];
      probe_item near_probes[$];
      work.push_back(start);
      visited[state_key(start)] = 1'b1;
      tried = 0;
      while (work.size() != 0) begin
        order_state state;
        state = work.pop_front();
        if (target_request != null) finish_verdict(state, target_request, results, keys);
        else finish_report(set, state, target_life, results, keys);
        if (target_reached(set, state, target_request, target_life)) continue;

        interacting(set, state, target_request, target_life, near_requests, near_probes);
        foreach (near_requests[i]) begin
          outcome outcomes[$];
          if (!request_ready(state, near_requests[i])) continue;
          apply_lookup(state, near_requests[i], outcomes);
          foreach (outcomes[k]) begin
            longint key;
            add_done(outcomes[k].state, near_requests[i].uid, outcomes[k].result);
            key = state_key(outcomes[k].state);
            if (visited.exists(key)) continue;
            visited[key] = 1'b1;
            work.push_back(outcomes[k].state);
          end
        end
        foreach (near_probes[i]) begin
          order_state next;
          longint key;
          if (!probe_ready(set, state, near_probes[i])) continue;
          next = state;
          if (!apply_probe(next, near_probes[i])) continue;
          key = state_key(next);
          if (visited.exists(key)) continue;
          visited[key] = 1'b1;
          work.push_back(next);
        end

        tried++;
        if (tried > SEARCH_LIMIT) begin
          searches_cut++;
          break;
        end
      end
    endfunction

    // the per-set pass

    function void run_set(set_checker set);
      request_record verdict_events[longint];
      task_life report_events[longint];
      longint keys[$];
      order_state empty;

      foreach (set.requests[i]) begin
        verdict_events[longint'(set.requests[i].verdict_cycle) * 8 + set.requests[i].port] = set.requests[i];
      end
      foreach (set.probes[i]) report_events[longint'(set.probes[i].high) * 8 + 4] = set.probes[i].life;
      foreach (verdict_events[key]) keys.push_back(key);
      foreach (report_events[key]) keys.push_back(key);
      keys.sort();

      set.states.delete();
      set.states.push_back(empty);
      foreach (keys[k]) begin
        order_state results[$];
        bit result_keys[longint];
        int cycle;
        request_record target_request;
        task_life target_life;
        cycle = int'(keys[k] / 8);
        target_request = verdict_events.exists(keys[k]) ? verdict_events[keys[k]] : null;
        target_life = report_events.exists(keys[k]) ? report_events[keys[k]] : null;

        // requests and probes that may still be ordered before this event
        set.open_requests.delete();
        set.open_probes.delete();
        foreach (set.requests[i]) begin
          if (set.requests[i].settled || set.requests[i].accept_cycle >= cycle) continue;
          set.open_requests.push_back(set.requests[i]);
        end
        foreach (set.probes[i]) begin
          if (!set.probes[i].settled && set.probes[i].low < cycle) set.open_probes.push_back(set.probes[i]);
        end

        foreach (set.states[i]) explore(set, set.states[i], target_request, target_life, results, result_keys);
        if (target_request != null) verdicts_checked++;
        if (results.size() == 0) begin
          if (target_request != null) verdict_missed(set, target_request, results);
          else report_missed(set, target_life, results);
        end

        if (target_request != null) target_request.settled = 1'b1;
        foreach (set.open_probes[i]) if (set.open_probes[i].life == target_life) set.open_probes[i].settled = 1'b1;

        // A name of a task that has already reported is its witness.
        set.states.delete();
        result_keys.delete();
        foreach (results[i]) begin
          order_state state;
          int keep_count;
          state = results[i];
          keep_count = 0;
          for (int j = 0; j < state.named_count; j++) begin
            if (lives[state.named[j]].report_cycle <= cycle) begin
              life_witness[state.named[j]] = 1'b1;
              continue;
            end
            state.named[keep_count] = state.named[j];
            keep_count++;
          end
          state.named_count = keep_count;
          keep(set.states, result_keys, state);
        end
        if (set.states.size() > most_states) most_states = set.states.size();
        if (set.states.size() > 1) free_outcomes++;
      end
      foreach (set.states[i]) begin
        for (int j = 0; j < set.states[i].named_count; j++) life_witness[set.states[i].named[j]] = 1'b1;
      end
    endfunction

    // A verdict that no order explains is reported with the outcomes of the
    // orders held before it. The search then goes on from those outcomes.
    function string result_text(int result);
      return $sformatf("status %0d other %h", result >> 9, 8'(result >> 1));
    endfunction

    function void verdict_missed(set_checker set, request_record target, ref order_state results[$]);
      string expected;
      bit shown[string];
      bit keys[longint];
      expected = "";
      forcing = 1'b1;
      foreach (set.states[i]) begin
        outcome outcomes[$];
        int place;
        order_state state;
        state = set.states[i];
        place = done_place(state, target.uid);
        if (place >= 0) begin
          string text;
          text = result_text(state.done_result[place]);
          if (!shown.exists(text)) expected = {expected, expected == "" ? "" : " or ", text};
          shown[text] = 1'b1;
          drop_done(state, place);
          keep(results, keys, state);
          continue;
        end
        apply_lookup(state, target, outcomes);
        foreach (outcomes[k]) begin
          string text;
          text = result_text(outcomes[k].result);
          if (outcomes[k].result[0] && target.status == LOG_OVERFLOW) begin
            text = $sformatf("status %0d other %h", LOG_OVERFLOW, 8'(target.task_id));
          end else if (outcomes[k].result[0] != target.first_touch) begin
            text = {text, outcomes[k].result[0] ? " as a new entry" : " as no new entry"};
          end
          if (!shown.exists(text)) expected = {expected, expected == "" ? "" : " or ", text};
          shown[text] = 1'b1;
          keep(results, keys, outcomes[k].state);
        end
      end
      forcing = 1'b0;
      fail("no order of its set gives this verdict",
           $sformatf("%s, expected %s, seen status %0d other %h, the record before it in the first order %s",
                     describe(target), expected, target.status, 8'(target.other),
                     set.states.size() != 0 ? record_text(set.states[0], target.line) : "unknown"));
    endfunction

    function void report_missed(set_checker set, task_life target, ref order_state results[$]);
      bit keys[longint];
      forcing = 1'b1;
      foreach (set.states[i]) begin
        order_state state;
        state = set.states[i];
        foreach (set.open_probes[k]) begin
          if (set.open_probes[k].life == target && !probe_done(state, set.open_probes[k])) begin
            void'(apply_probe(state, set.open_probes[k]));
          end
        end
        for (int w = 0; w < 2; w++) begin
          for (int j = state.count[w] - 1; j >= 0; j--) begin
            if (state.entry_life[w][j] == target.uid) remove_entry(state, w, j);
          end
        end
        foreach (set.open_probes[k]) begin
          if (set.open_probes[k].life == target) drop_applied(state, set.open_probes[k].index);
        end
        drop_walked(state, target.uid);
        keep(results, keys, state);
      end
      forcing = 1'b0;
      fail("entries left after a report",
           $sformatf("report of %s in cycle %0d, no order of its probes removes all its entries in bank %0d set %h",
                     life_name(target), target.report_cycle, set.key / 256, 8'(set.key % 256)));
    endfunction

    function set_checker set_of(int key);
      if (!sets.exists(key)) begin
        sets[key] = new();
        sets[key].key = key;
      end
      return sets[key];
    endfunction

    function probe_item add_probe(int set_key, task_life life, logic [36:0] line, bit rollback, bit walk, int low);
      probe_item probe;
      set_checker set;
      set = set_of(set_key);
      probe = new();
      probe.index = set.probes.size();
      probe.life = life;
      probe.life_uid = life.uid;
      probe.line = line;
      probe.rollback = rollback;
      probe.walk = walk;
      probe.low = low;
      probe.high = life.report_cycle;
      set.probes.push_back(probe);
      return probe;
    endfunction

    function void check_begin(request_record request);
      task_life parent;
      bit allowed[int];
      int running_status;
      string choices;

      begins_checked++;
      if (request.life != null &&
          (request.life.report_cycle < 0 || request.life.report_cycle >= request.verdict_cycle)) begin
        allowed[ERROR << 8] = 1'b1;
      end else begin
        if (request.life != null) allowed[ERROR << 8] = 1'b1;
        parent = request.parent_life;
        if (!request.line[8]) begin
          allowed[GRANTED << 8] = 1'b1;
        end else if (parent == null) begin
          allowed[ERROR << 8] = 1'b1;
        end else begin
          // The parent's walk or commit may start at any time, so each state
          // that it can pass through while the begin waits is allowed.
          if (parent.report_cycle >= 0 && parent.report_cycle < request.verdict_cycle) allowed[ERROR << 8] = 1'b1;
          if (parent.commit_cycle >= 0 && parent.commit_cycle < request.verdict_cycle &&
              parent.report_kind == REPORT_COMMIT) allowed[ERROR << 8] = 1'b1;
          if (parent.report_kind == REPORT_ABORT) allowed[ABORTING << 8 | parent.task_id] = 1'b1;
          if (!(parent.walk_seen >= 0 && parent.walk_seen <= request.accept_cycle)) begin
            running_status = parent.children >= CHILDREN ? (CHILD_LIST_FULL << 8 | parent.task_id) : GRANTED << 8;
            allowed[running_status] = 1'b1;
          end
        end
      end
      if (allowed.size() > 1) free_outcomes++;

      if (!allowed.exists(request.status << 8 | request.other)) begin
        choices = "";
        foreach (allowed[value]) begin
          choices = {choices, choices == "" ? "" : " or ", $sformatf("status %0d other %h", value >> 8, 8'(value))};
        end
        fail("begin verdict that no order gives", $sformatf("%s, expected %s, seen status %0d other %h",
                                                            describe(request), choices, request.status,
                                                            8'(request.other)));
        return;
      end

      if (request.status == ABORTING) begin
        request.started.reason = "begun under an aborting parent";
        if (parent.walk_seen < 0 || request.verdict_cycle < parent.walk_seen) parent.walk_seen = request.verdict_cycle;
      end
      if (request.status == GRANTED && parent != null && request.line[8]) begin
        parent.children++;
        if (parent.report_kind == REPORT_ABORT) request.started.reason = "child of an aborted parent";
      end
    endfunction

    function void check_access(request_record request, ref request_record previous_on_line[longint]);
      task_life life;
      set_checker set;
      longint line_key;
      life = request.life;
      if (life == null) begin
        if (request.status != ERROR || request.other != 0) begin
          fail("request of a task not running", $sformatf("%s, expected status %0d other 00, seen status %0d other %h",
                                                          describe(request), ERROR, request.status, 8'(request.other)));
        end
        return;
      end
      if (life.report_cycle >= 0 && life.report_cycle < request.verdict_cycle) begin
        if (request.status != ABORTING || request.other != request.task_id) begin
          fail("request of a task reported before its verdict",
               $sformatf("%s, task reported in cycle %0d, expected status %0d other %h, seen status %0d other %h",
                         describe(request), life.report_cycle, ABORTING, 8'(request.task_id), request.status,
                         8'(request.other)));
        end
        return;
      end
      if (request.status == ABORTING) begin
        if (request.other != request.task_id) begin
          fail("aborting verdict names another task", $sformatf("%s, names %h", describe(request), 8'(request.other)));
        end
        if (life.report_kind != REPORT_ABORT) begin
          fail("aborting verdict for a task that commits", $sformatf("%s, but %s commits", describe(request),
                                                                     life_name(life)));
        end
        if (life.first_refused < 0) life.first_refused = request.accept_cycle;
        if (life.walk_seen < 0 || request.verdict_cycle < life.walk_seen) life.walk_seen = request.verdict_cycle;
        return;
      end
      if (!(request.status inside {GRANTED, GRANTED_ABORTED, CAPACITY, CAPACITY_ABORTED, LOG_OVERFLOW})) begin
        fail("status not legal for a running task", $sformatf("%s, status %0d", describe(request), request.status));
        return;
      end
      if (life.first_refused >= 0 && request.accept_cycle > life.first_refused) begin
        fail("lookup after the walk started", $sformatf("%s, looked up after an earlier request of %s was refused",
                                                        describe(request), life_name(life)));
      end

      request.processed = 1'b1;
      request.life_uid = life.uid;
      if (request.accept_cycle > life.last_processed) life.last_processed = request.accept_cycle;
      line_key = longint'(request.line);

      // first touches and the log, in the order that the task's verdicts leave its port
      if (request.op == OP_READ || request.op == OP_WRITE) begin
        int state;
        state = life.line_state.exists(line_key) ? life.line_state[line_key] : 0;
        if (request.status == LOG_OVERFLOW) begin
          if (request.other != request.task_id) begin
            fail("log overflow names another task", $sformatf("%s, names %h", describe(request), 8'(request.other)));
          end
          if (state == LINE_LOGGED) begin
            fail("log overflow on a logged line", describe(request));
          end else if (life.log.size() < LOG_LINES) begin
            fail("log overflow before the log is full", $sformatf("%s, %0d lines logged", describe(request),
                                                                  life.log.size()));
          end
          if (state == LINE_OVERFLOWED) request.after_probes.push_back(life.overflow_probe[line_key]);
          request.first_touch = 1'b1;
          life.line_state[line_key] = LINE_OVERFLOWED;
          life.overflow_probe[line_key] = add_probe(request.set_key, life, request.line, 1'b1, 1'b0,
                                                    request.accept_cycle);
          life.overflow_probe[line_key].after_requests.push_back(request);
          life.reason = "log overflow";
          if (life.report_kind != REPORT_ABORT) fail("log overflow for a task that commits", describe(request));
        end else if (request.status inside {GRANTED, GRANTED_ABORTED}) begin
          if (state == 0) begin
            if (life.log.size() >= LOG_LINES) begin
              fail("ninth line granted", $sformatf("%s, expected status %0d other %h", describe(request), LOG_OVERFLOW,
                                                   8'(request.task_id)));
            end else begin
              life.log.push_back(request.line);
              life.log_set.push_back(request.set_key);
              life.line_state[line_key] = LINE_LOGGED;
            end
            request.first_touch = 1'b1;
          end else if (state == LINE_OVERFLOWED) begin
            // merged into the overflowed entry before its rollback
            life.overflow_probe[line_key].after_requests.push_back(request);
          end
        end
      end

      // same port and line keep their order
      line_key = longint'(request.port) << 40 | longint'(request.line);
      if (previous_on_line.exists(line_key) && previous_on_line[line_key].set_key == request.set_key) begin
        request.previous = previous_on_line[line_key];
      end
      previous_on_line[line_key] = request;
      set = set_of(request.set_key);
      set.requests.push_back(request);
    endfunction

    // The whole check, after the run. Each task's fate is taken from its
    // report; the search then looks for an order of lookups and probes that
    // gives every verdict that the ports delivered.
    function void check();
      bit report_cycles[int];
      request_record by_verdict[longint];
      request_record previous_on_line[longint];

      foreach (requests[i]) begin
        if (requests[i].verdict_cycle < 0) continue;
        by_verdict[longint'(requests[i].verdict_cycle) * 8 + requests[i].port] = requests[i];
      end

      foreach (by_verdict[key]) begin
        request_record request;
        request = by_verdict[key];
        if (request.op > OP_NSWRITE) begin
          if (request.status != ERROR || request.other != 0) begin
            fail("bad op not refused", $sformatf("%s, expected status %0d other 00, seen status %0d other %h",
                                                 describe(request), ERROR, request.status, 8'(request.other)));
          end
        end else if (request.op == OP_BEGIN) begin
          check_begin(request);
        end else begin
          check_access(request, previous_on_line);
        end
      end

      // fates
      foreach (lives[i]) begin
        task_life life;
        life = lives[i];
        if (life.report_cycle < 0) begin
          fail("task without a report", life_name(life));
          continue;
        end
        reports_checked++;
        if (life.report_kind == REPORT_COMMIT) begin
          if (life.commit_cycle < 0) fail("commit report without a commit", life_name(life));
          if (life.reason != "") begin
            fail("commit report for an aborted task", $sformatf("%s, expected an abort (%s)", life_name(life),
                                                                life.reason));
          end
          if (life.parent != null && life.parent.report_kind == REPORT_ABORT &&
              life.parent.report_cycle < life.report_cycle && life.parent.report_cycle > life.begin_cycle) begin
            fail("child committed after its parent aborted", life_name(life));
          end
        end
      end

      // Walk probes, one per logged line. Walks run one at a time and each
      // ends with its report, so a walk's probes follow the report before it.
      foreach (lives[i]) if (lives[i].report_cycle >= 0) report_cycles[lives[i].report_cycle] = 1'b1;
      foreach (lives[i]) begin
        task_life life;
        int low;
        int previous_report;
        life = lives[i];
        if (life.report_cycle < 0) continue;
        low = life.begin_cycle;
        if (life.last_processed > low) low = life.last_processed;
        if (life.report_kind == REPORT_COMMIT && life.commit_cycle > low) low = life.commit_cycle;
        previous_report = life.report_cycle;
        if (report_cycles.prev(previous_report) && previous_report > low) low = previous_report;
        foreach (life.log[k]) begin
          void'(add_probe(life.log_set[k], life, life.log[k], life.report_kind == REPORT_ABORT, 1'b1, low));
        end
      end

      foreach (lives[i]) begin
        life_stamp.push_back(lives[i].stamp);
        life_task.push_back(lives[i].task_id);
        life_fate.push_back(lives[i].report_kind);
        life_needs_witness.push_back(lives[i].report_kind == REPORT_ABORT && lives[i].reason == "");
        life_witness.push_back(1'b0);
      end

      foreach (sets[key]) run_set(sets[key]);

      foreach (lives[i]) begin
        if (life_needs_witness[i] && !life_witness[i]) begin
          fail("abort with no cause", $sformatf("%s, abort report in cycle %0d, not named in any order",
                                                life_name(lives[i]), lives[i].report_cycle));
        end
      end
      if (searches_cut != 0) fail("order search cut short", $sformatf("%0d times", searches_cut));
      if (overfull) fail("state too small", "an order held more items than a state has room for");
    endfunction

  endclass

endpackage

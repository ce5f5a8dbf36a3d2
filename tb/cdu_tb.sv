`timescale 1ns / 1ps
// Self-checking top-level testbench of cdu
module cdu_tb;

  localparam int PORTS = 4;
  localparam int TAGS = 16;
  localparam int TASKS = 256;
  localparam int RANDOM_TASKS = 32;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_LIMIT = 262;
  localparam int REG_ACCESS_LIMIT = 12;
  localparam int VERDICT_LIMIT = 12;
  localparam int QUIET_CYCLES = 48;
  localparam int STEP_TIMEOUT = 5000;

  // Loop bounds are variables so that the simulator keeps the loops
  // rolled; unrolled, the nested loops of the monitor grow the model by
  // orders of magnitude.
  int port_count = PORTS;
  int tag_count = TAGS;
  int task_count = TASKS;
  int random_count = RANDOM_TASKS;
  int workload_count = 16;

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_BEGIN = 3'd2;
  localparam logic [2:0] OP_NSREAD = 3'd3;
  localparam logic [2:0] OP_NSWRITE = 3'd4;

  localparam logic [3:0] GRANTED = 4'd0;
  localparam logic [3:0] GRANTED_ABORTED = 4'd1;
  localparam logic [3:0] CAPACITY = 4'd2;
  localparam logic [3:0] CAPACITY_ABORTED = 4'd3;
  localparam logic [3:0] ABORTING = 4'd4;
  localparam logic [3:0] LOG_OVERFLOW = 4'd5;
  localparam logic [3:0] CHILD_LIST_FULL = 4'd6;
  localparam logic [3:0] ERROR = 4'd7;
  localparam logic [3:0] NO_ALTERNATIVE = 4'hF;

  localparam logic [1:0] REPORT_ABORT = 2'd1;
  localparam logic [1:0] REPORT_COMMIT = 2'd2;

  // clocks and resets

  real period_ns = 1.25;
  real reg_half_ns = 5.0;
  real reg_offset_ns = 3.37;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock runs 0.06% slow so that its phase against clk drifts
  // through every position during a run.
  initial begin
    int clock_seed;
    clock_seed = 1;
    void'($value$plusargs("seed=%d", clock_seed));
    reg_offset_ns = 3.37 + 0.41 * (clock_seed % 7);
    #(reg_offset_ns);
    forever #(reg_half_ns * 1.0006) reg_clk = ~reg_clk;
  end

  // design under test

  logic [3:0] core_req_valid = '0;
  logic [3:0] core_req_ready;
  logic [335:0] core_req_data = '0;
  logic [3:0] core_verdict_valid;
  logic [63:0] core_verdict_data;
  logic task_commit_valid = 1'b0;
  logic task_commit_ready;
  logic [7:0] task_commit_id = '0;
  logic task_report_valid;
  logic task_report_ready = 1'b1;
  logic [15:0] task_report_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  cdu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_data(core_req_data),
    .core_verdict_valid(core_verdict_valid),
    .core_verdict_data(core_verdict_data),
    .task_commit_valid(task_commit_valid),
    .task_commit_ready(task_commit_ready),
    .task_commit_id(task_commit_id),
    .task_report_valid(task_report_valid),
    .task_report_ready(task_report_ready),
    .task_report_data(task_report_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // requests

  typedef struct {
    logic [2:0] op;
    logic [3:0] tag;
    logic [7:0] task_id;
    logic [31:0] timestamp;
    logic [36:0] line;
    bit exact;
    logic [3:0] status;
    logic [7:0] other;
    logic [3:0] alt_status;
    logic [7:0] alt_other;
    longint start;
    bit timed;
    int after_report;
    // filled in at acceptance
    longint accept_cycle;
    int bank;
    int order;
    bit live_at_accept;
    int incarnation;
    longint bank_accepted;
    longint bank_done;
    longint own_waiting;
    longint probes_done;
    longint port_delivered;
    longint begins_done;
    longint own_begins;
    bit aborted_while_waiting;
    int reference_id;
  } request_t;

  request_t send_queue[PORTS][$];
  request_t presented[PORTS];
  bit presenting[PORTS];
  request_t outstanding[PORTS][TAGS];
  bit outstanding_valid[PORTS][TAGS];

  // bench state

  longint cycle = 0;
  int errors = 0;
  string test_name = "directed";
  string case_name = "none";
  string cases_folder = "tests/cases";
  int seed = 1;
  bit core_in_reset = 1'b1;
  int reset_grace = 0;
  longint release_cycle = 0;
  bit measure_uncontended = 1'b0;
  int reg_limit = REG_ACCESS_LIMIT;
  realtime reg_ack_rise = 0;
  realtime rst_n_fall = 0;
  logic [12:0] hash_ctrl = '0;
  bit hold_reports = 1'b0;
  bit random_report_ready = 1'b0;

  // task life seen at the ports
  bit started[TASKS];
  int incarnation[TASKS];
  int named_count[TASKS];
  int commits_offered[TASKS];
  bit report_event[TASKS];
  logic [36:0] task_lines[TASKS][$];

  // commits and reports; bits 16:8 of a queued commit hold 1 + the task
  // whose report it waits for, or 0
  int commit_queue[$];
  logic [9:0] received_reports[$];
  logic [9:0] expected_reports[$];
  bit report_waiting = 1'b0;
  logic [15:0] report_held_data;

  // counts since the last core reset
  longint abort_reports = 0;
  longint commit_reports = 0;
  longint conflict_verdicts = 0;
  longint lookup_verdicts = 0;
  longint verdicts_seen = 0;
  longint bank_accepted[4];
  longint bank_done[4];
  longint port_bank_accepted[PORTS][4];
  longint port_bank_done[PORTS][4];
  longint probes_possible[4];
  longint probes_done[4];
  longint port_delivered[PORTS];
  longint begins_accepted = 0;
  longint begins_done = 0;
  longint port_begins_accepted[PORTS];
  longint port_begins_done[PORTS];
  int port_sequence[PORTS];
  int bank_order[PORTS][4];
  int worst_latency = 0;
  int worst_uncontended = 0;
  // The bench cannot see when the walker runs, so only begin_burst, which
  // has no walk, holds each begin ahead to two cycles.
  int begin_step = 4;
  int worst_begin = 0;
  string worst_begin_note = "";
  int begin_margin = 1000;
  string begin_margin_note = "";

  // Lookups presented at a set edge against their bound, by the case's name
  // without its numbers
  bit form_figures = 1'b0;
  int form_cases[string];
  int form_over[string][int];
  int form_worst[string];
  string form_worst_note[string];
  int form_margin[string];
  string form_margin_note[string];
  int case_excess = 0;

  // mode of the traffic generator in the monitor
  typedef enum {GENERATE_NONE, GENERATE_RANDOM, GENERATE_WORKLOAD} generate_t;
  generate_t generate_mode = GENERATE_NONE;
  bit generate_stop = 1'b0;

  // trace for the reference model of the random test
  cdu_reference::reference_model reference = new();
  bit reference_on = 1'b0;

  // Every failure counts; the first three of each kind are printed in full.

  // Every failure counts. The first three of each kind, which is the
  // message without its numbers, are printed in full.
  int failure_kinds[string];
  string failure_queue[$];
  string failure_source[$];

  function automatic void fail(input string message);
    errors++;
    failure_queue.push_back($sformatf("%0t cycle %0d case %s: %s", $realtime, cycle, case_name, message));
    failure_source.push_back({case_name, ": ", message.substr(last_colon(message) + 1, message.len() - 1)});
  endfunction

  function automatic int last_colon(input string message);
    int position;
    position = -1;
    for (int i = 0; i < message.len(); i++) begin
      if (message.getc(i) == 8'h3A) position = i;
    end
    return position;
  endfunction

  function automatic string without_digits(input string text);
    string kept;
    byte character;
    kept = "";
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      if (character >= 8'h30 && character <= 8'h39) continue;
      kept = {kept, string'(character)};
    end
    return kept;
  endfunction

  function automatic string failure_kind(input string message);
    return without_digits(message.len() > 64 ? message.substr(0, 63) : message);
  endfunction

  always @(posedge clk) begin
    string kind;
    while (failure_queue.size() != 0) begin
      kind = failure_kind(failure_source.pop_front());
      if (!failure_kinds.exists(kind)) failure_kinds[kind] = 0;
      failure_kinds[kind]++;
      if (failure_kinds[kind] <= 3) $display("BENCH FAIL %s", failure_queue[0]);
      void'(failure_queue.pop_front());
    end
    if (errors > 5000) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  end

  function automatic int bank_of(input logic [36:0] line, input logic [12:0] hash);
    logic [1:0] bank;
    bank = line[1:0];
    for (int k = 0; k < 13; k++) begin
      if (hash[k]) begin
        bank ^= line[11 + 2 * k -: 2];
      end
    end
    return int'(bank);
  endfunction

  function automatic void form_lookup(input request_t request, input int latency, input int bound);
    string form;
    string note;
    form = without_digits(case_name);
    note = $sformatf("latency %0d, bound %0d, %s, case %s", latency, bound, describe(request), case_name);
    if (!form_worst.exists(form) || latency > form_worst[form]) begin
      form_worst[form] = latency;
      form_worst_note[form] = note;
    end
    if (!form_margin.exists(form) || bound - latency < form_margin[form]) begin
      form_margin[form] = bound - latency;
      form_margin_note[form] = note;
    end
    if (latency > bound && latency - bound > case_excess) begin
      if (case_excess == 0) $display("BENCH over its bound: %s", note);
      case_excess = latency - bound;
    end
  endfunction

  // tally of the case just ended
  function automatic void form_close();
    string form;
    form = without_digits(case_name);
    if (!form_figures || !form_cases.exists(form)) return;
    if (case_excess > 0) begin
      if (!form_over[form].exists(case_excess)) form_over[form][case_excess] = 0;
      form_over[form][case_excess]++;
    end
    case_excess = 0;
  endfunction

  function automatic void form_summary();
    string over;
    int missed;
    foreach (form_cases[form]) begin
      over = "";
      missed = 0;
      foreach (form_over[form][excess]) begin
        over = {over, $sformatf(", %0d by %0d", form_over[form][excess], excess)};
        missed += form_over[form][excess];
      end
      $display("BENCH %s: %0d cases, %0d over the bound%s", form, form_cases[form], missed, over);
      if (form_worst.exists(form)) begin
        $display("BENCH %s: worst lookup %s", form, form_worst_note[form]);
        $display("BENCH %s: smallest margin %0d, %s", form, form_margin[form], form_margin_note[form]);
      end
    end
  endfunction

  function automatic bit is_access(input logic [2:0] op);
    return op == OP_READ || op == OP_WRITE || op == OP_NSREAD || op == OP_NSWRITE;
  endfunction

  function automatic bit in_bank(input request_t request);
    return is_access(request.op);
  endfunction

  function automatic logic [9:0] report_key(input logic [1:0] kind, input logic [7:0] task_id);
    return {kind, task_id};
  endfunction

  // verdict legality

  function automatic string check_legal(input request_t request, input logic [3:0] status,
                                        input logic [7:0] other);
    bit has_parent;
    has_parent = request.line[8];
    if (request.op > OP_NSWRITE) begin
      if (status != ERROR) return "bad op not refused with error";
    end else if (request.op == OP_BEGIN) begin
      if (!(status inside {GRANTED, ABORTING, CHILD_LIST_FULL, ERROR})) return "status not legal for a begin";
      if ((status == ABORTING || status == CHILD_LIST_FULL) && !has_parent) return "parent status for a begin without parent";
    end else if (request.op == OP_NSREAD || request.op == OP_NSWRITE) begin
      if (!(status inside {GRANTED, GRANTED_ABORTED, ABORTING, ERROR})) return "status not legal for a non-speculative op";
    end else begin
      if (status == CHILD_LIST_FULL || status > ERROR) return "status not legal for an access";
    end
    case (status)
      GRANTED, CAPACITY, ERROR: if (other != 0) return "other not 0";
      GRANTED_ABORTED, CAPACITY_ABORTED: if (other == request.task_id) return "requester named as aborted";
      ABORTING: begin
        if (request.op == OP_BEGIN && other != request.line[7:0]) return "aborting begin does not name the parent";
        if (request.op != OP_BEGIN && other != request.task_id) return "aborting access does not name its task";
      end
      LOG_OVERFLOW: if (other != request.task_id) return "log overflow does not name its task";
      CHILD_LIST_FULL: if (other != request.line[7:0]) return "child list full does not name the parent";
      default: ;
    endcase
    return "";
  endfunction

  function automatic string describe(input request_t request);
    return $sformatf("op %0d tag %h task %h ts %0d line %h", request.op, request.tag, request.task_id,
                     request.timestamp, request.line);
  endfunction

  // random traffic state

  typedef enum {TASK_IDLE, TASK_BEGIN_SENT, TASK_ACTIVE, TASK_WAITING} task_phase_t;
  task_phase_t phase[RANDOM_TASKS];
  logic [31:0] phase_timestamp[RANDOM_TASKS];
  int phase_accesses[RANDOM_TASKS];
  int phase_limit[RANDOM_TASKS];
  int naming_outstanding[TASKS];
  int begins_naming[TASKS];
  longint next_timestamp = 1;
  longint committed_timestamp = 0;
  logic [36:0] random_lines[24];
  logic [3:0] next_tag[PORTS];

  function automatic logic [36:0] line_at(input int bank, input int index, input int way);
    return 37'((way + 1) << 10 | (index << 2) | bank);
  endfunction

  function automatic bit tag_free(input int port, input logic [3:0] tag);
    if (outstanding_valid[port][tag]) return 1'b0;
    if (presenting[port] && presented[port].tag == tag) return 1'b0;
    foreach (send_queue[port][i]) begin
      if (send_queue[port][i].tag == tag) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit take_tag(input int port, output logic [3:0] tag);
    for (int i = 0; i < tag_count; i++) begin
      tag = next_tag[port] + 4'(i);
      if (tag_free(port, tag)) begin
        next_tag[port] = tag + 1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void push_request(input int port, input logic [2:0] op, input logic [3:0] tag,
                                       input logic [7:0] task_id, input logic [31:0] timestamp,
                                       input logic [36:0] line);
    request_t request;
    request = '{default: 0};
    request.op = op;
    request.tag = tag;
    request.task_id = task_id;
    request.timestamp = timestamp;
    request.line = line;
    request.exact = 1'b0;
    request.alt_status = NO_ALTERNATIVE;
    request.after_report = -1;
    request.start = 0;
    send_queue[port].push_back(request);
  endfunction

  function automatic bit earliest_live(input int id);
    for (int other = 0; other < random_count; other++) begin
      if (other != id && phase[other] != TASK_IDLE && phase_timestamp[other] < phase_timestamp[id]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit may_commit(input int id);
    if (phase[id] != TASK_ACTIVE || naming_outstanding[id] != 0) return 1'b0;
    for (int other = 0; other < random_count; other++) begin
      if (other == id || phase[other] == TASK_IDLE) continue;
      if (phase_timestamp[other] < phase_timestamp[id]) return 1'b0;
      if (phase_timestamp[other] == phase_timestamp[id] &&
          (naming_outstanding[other] != 0 || (phase[other] == TASK_ACTIVE && !generate_stop &&
                                              phase_accesses[other] < phase_limit[other]))) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void random_step();
    logic [3:0] tag;
    int id;
    int parent;
    int pick;
    logic [2:0] op;
    for (int port = 0; port < port_count; port++) begin
      if (generate_stop || presenting[port] || send_queue[port].size() != 0) continue;
      if ($urandom_range(3) == 0) continue;
      if (!take_tag(port, tag)) continue;
      id = port + 4 * $urandom_range(RANDOM_TASKS / 4 - 1);
      pick = $urandom_range(99);
      if (pick < 2) begin
        push_request(port, 3'(5 + $urandom_range(2)), tag, 8'(id), 32'(next_timestamp), random_lines[$urandom_range(23)]);
        naming_outstanding[id]++;
      end else if (phase[id] == TASK_IDLE && naming_outstanding[id] == 0 && commits_offered[id] == 0) begin
        parent = -1;
        if ($urandom_range(2) == 0) begin
          parent = $urandom_range(RANDOM_TASKS - 1);
          // One begin per parent at a time, so that its child count is not raced.
          if (phase[parent] != TASK_ACTIVE || parent == id || begins_naming[parent] != 0) parent = -1;
        end
        // A begin is never earlier than its parent or than any task whose
        // commit has been offered.
        phase[id] = TASK_BEGIN_SENT;
        if (next_timestamp <= committed_timestamp) next_timestamp = committed_timestamp + 1;
        phase_timestamp[id] = 32'(next_timestamp + $urandom_range(6));
        if (parent >= 0 && phase_timestamp[id] < phase_timestamp[parent]) phase_timestamp[id] = phase_timestamp[parent];
        if ($urandom_range(3) == 0) next_timestamp++;
        phase_accesses[id] = 0;
        phase_limit[id] = 2 + $urandom_range(12);
        naming_outstanding[id]++;
        if (parent >= 0) naming_outstanding[parent]++;
        if (parent >= 0) begins_naming[parent]++;
        push_request(port, OP_BEGIN, tag, 8'(id), phase_timestamp[id],
                     parent >= 0 ? 37'(9'h100 | parent) : 37'(0));
      end else if (phase[id] == TASK_ACTIVE && phase_accesses[id] < phase_limit[id]) begin
        op = $urandom_range(1) ? OP_WRITE : OP_READ;
        if (earliest_live(id) && $urandom_range(3) == 0) op = op == OP_WRITE ? OP_NSWRITE : OP_NSREAD;
        phase_accesses[id]++;
        naming_outstanding[id]++;
        push_request(port, op, tag, 8'(id), phase_timestamp[id], random_lines[$urandom_range(23)]);
      end
    end
    if (commit_queue.size() == 0 && $urandom_range(3) == 0) begin
      for (int id2 = 0; id2 < random_count; id2++) begin
        if (may_commit(id2) && (generate_stop || phase_accesses[id2] >= phase_limit[id2] || $urandom_range(15) == 0)) begin
          phase[id2] = TASK_WAITING;
          if (phase_timestamp[id2] > committed_timestamp) committed_timestamp = phase_timestamp[id2];
          commit_queue.push_back(id2);
          commits_offered[id2]++;
          break;
        end
      end
    end
  endfunction

  // Workload: 16 tasks with eight lines each, one line per set, two lines
  // per bank. Each port rotates over the four banks with its own offset so
  // that every bank always has work. In the second phase every task commits
  // after 16 accesses and begins again, so half of its accesses are first
  // touches and walks run all the time.
  localparam int WORKLOAD_TASKS = 16;
  int workload_step[PORTS];
  bit workload_commits = 1'b0;

  function automatic logic [36:0] workload_line(input int id, input int index);
    return line_at(index % 4, 8'h10 + 2 * id + index / 4, 0);
  endfunction

  function automatic void workload_port(input int port);
    logic [3:0] tag;
    int id;
    int index;
    int slot;
    if (presenting[port] || send_queue[port].size() != 0) return;
    for (int attempt = 0; attempt < 4; attempt++) begin
      slot = (workload_step[port] / 8 + attempt) % 4;
      id = port + 4 * slot;
      if (phase[id] != TASK_ACTIVE || (workload_commits && phase_accesses[id] >= 16)) continue;
      if (!take_tag(port, tag)) return;
      index = (workload_step[port] + port) % 8;
      workload_step[port]++;
      phase_accesses[id]++;
      naming_outstanding[id]++;
      push_request(port, (phase_accesses[id] % 2) ? OP_READ : OP_WRITE, tag, 8'(id), phase_timestamp[id],
                   workload_line(id, index));
      return;
    end
  endfunction

  function automatic void workload_step_all();
    logic [3:0] tag;
    for (int port = 0; port < port_count; port++) workload_port(port);
    if (!workload_commits) return;
    for (int id = 0; id < workload_count; id++) begin
      if (commit_queue.size() == 0 && phase_accesses[id] >= 16 && may_commit(id)) begin
        phase[id] = TASK_WAITING;
        commit_queue.push_back(id);
        commits_offered[id]++;
      end
      if (phase[id] == TASK_IDLE && naming_outstanding[id] == 0 && commits_offered[id] == 0 &&
          !presenting[id % 4] && send_queue[id % 4].size() == 0 && take_tag(id % 4, tag)) begin
        phase[id] = TASK_BEGIN_SENT;
        phase_timestamp[id] = 32'(next_timestamp++);
        phase_accesses[id] = 0;
        naming_outstanding[id]++;
        push_request(id % 4, OP_BEGIN, tag, 8'(id), phase_timestamp[id], 37'(0));
      end
    end
  endfunction

  // generator bookkeeping on a verdict or report

  function automatic void generator_verdict(input request_t request, input logic [3:0] status);
    int id;
    id = request.task_id;
    if (naming_outstanding[id] > 0) naming_outstanding[id]--;
    if (request.op == OP_BEGIN && request.line[8] && naming_outstanding[request.line[7:0]] > 0) begin
      naming_outstanding[request.line[7:0]]--;
    end
    if (request.op == OP_BEGIN && request.line[8] && begins_naming[request.line[7:0]] > 0) begin
      begins_naming[request.line[7:0]]--;
    end
    if (id >= RANDOM_TASKS) return;
    if (request.op == OP_BEGIN && phase[id] == TASK_BEGIN_SENT) begin
      if (status == GRANTED) phase[id] = TASK_ACTIVE;
      else if (status == ABORTING) phase[id] = TASK_WAITING;
      else phase[id] = TASK_IDLE;
    end else if (is_access(request.op) && phase[id] == TASK_ACTIVE) begin
      if (status == ABORTING || status == LOG_OVERFLOW) phase[id] = TASK_WAITING;
    end
  endfunction

  // monitor and drivers, sampled on every clk edge

  always @(posedge clk) begin
    logic [15:0] verdict;
    logic [3:0] tag;
    logic [3:0] status;
    logic [7:0] other;
    request_t request;
    string problem;
    int latency;
    int bound;
    int port_extra;
    int fair_bound;
    int begins_ahead;
    logic [1:0] kind;
    logic [7:0] report_task;
    bit eligible;
    bit found;

    cycle = cycle + 1;

    if (!rst_n) begin
      reset_grace++;
    end
    if (core_in_reset && rst_n && reset_grace > 0 && (core_req_ready != 0 || task_commit_ready)) begin
      core_in_reset = 1'b0;
      if (cycle - release_cycle > CLEAR_LIMIT) fail($sformatf("ports ready %0d cycles after reset", cycle - release_cycle));
      if (core_req_ready != 4'hF || !task_commit_ready) begin
        fail($sformatf("ports not ready together after reset: ready %b commit %b", core_req_ready, task_commit_ready));
      end
    end
    if (core_in_reset && reset_grace > 4) begin
      if (core_req_ready != 0 || core_verdict_valid != 0 || task_report_valid || task_commit_ready) begin
        fail($sformatf("port active %0d cycles into reset or clearing: ready %b verdict %b report %b commit %b",
                       reset_grace, core_req_ready, core_verdict_valid, task_report_valid, task_commit_ready));
      end
    end

    if (!core_in_reset) begin
      if ($isunknown({core_req_ready, core_verdict_valid, task_report_valid, task_commit_ready})) begin
        fail("unknown value on a control output");
      end

      // verdicts
      for (int port = 0; port < port_count; port++) begin
        if (!core_verdict_valid[port]) continue;
        verdict = core_verdict_data[16 * port +: 16];
        tag = verdict[15:12];
        status = verdict[11:8];
        other = verdict[7:0];
        verdicts_seen++;
        port_delivered[port]++;
        if (!outstanding_valid[port][tag]) begin
          fail($sformatf("verdict %h on port %0d with no request outstanding under its tag", verdict, port));
          continue;
        end
        request = outstanding[port][tag];
        outstanding_valid[port][tag] = 1'b0;
        if (request.reference_id >= 0) reference.verdict(request.reference_id, int'(status), int'(other), int'(cycle));
        latency = int'(cycle - 1 - request.accept_cycle);
        if (latency > worst_latency) worst_latency = latency;
        problem = check_legal(request, status, other);
        if (problem != "") fail($sformatf("port %0d %s: verdict %h: %s", port, describe(request), verdict, problem));

        // latency bound
        port_extra = int'(port_delivered[port] - request.port_delivered - 1);
        if (in_bank(request)) begin
          bound = VERDICT_LIMIT + port_extra +
                  2 * int'(bank_accepted[request.bank] - request.bank_done - 1) +
                  2 * int'(probes_possible[request.bank] - request.probes_done);
          if (measure_uncontended && request.bank_accepted == request.bank_done + 1 &&
              latency > worst_uncontended && port_extra == 0) begin
            worst_uncontended = latency;
          end

          // The crossbar and the bank both take the ports round-robin, so the
          // requests accepted after this one pass it at most once per other
          // port in each turn of its own port, and once more at the crossbar.
          fair_bound = VERDICT_LIMIT + port_extra +
                       2 * int'(request.bank_accepted - request.bank_done - 1) +
                       6 * int'(request.own_waiting + 2) +
                       2 * int'(probes_possible[request.bank] - request.probes_done);
          if (fair_bound < bound) bound = fair_bound;
          if (form_figures && request.timed) form_lookup(request, latency, bound);
        end else if (request.op == OP_BEGIN) begin
          // The task table takes the ports' begins in turn, so at most three
          // begins of other ports go ahead of each begin of this port. Each
          // one ahead costs up to four cycles while the walker reads the task
          // table and child list, and two while it is idle.
          begins_ahead = int'(begins_accepted - request.begins_done - 1);
          if (4 * request.own_begins + 3 < begins_ahead) begins_ahead = int'(4 * request.own_begins + 3);
          bound = VERDICT_LIMIT + port_extra + begin_step * begins_ahead;
          if (latency > worst_begin) begin
            worst_begin = latency;
            worst_begin_note = $sformatf("bound %0d, %0d begins ahead, case %s", bound, begins_ahead, case_name);
          end
          if (bound - latency < begin_margin) begin
            begin_margin = bound - latency;
            begin_margin_note = $sformatf("latency %0d, bound %0d, %0d begins ahead, case %s", latency, bound,
                                          begins_ahead, case_name);
          end
        end else begin
          bound = VERDICT_LIMIT + port_extra;
        end
        if (latency > bound) begin
          fail($sformatf("port %0d %s: verdict after %0d cycles, bound %0d", port, describe(request), latency, bound));
        end

        // exact outcome from the reference model
        if (request.exact) begin
          if (!((status == request.status && other == request.other) ||
                (request.alt_status != NO_ALTERNATIVE && status == request.alt_status && other == request.alt_other))) begin
            fail($sformatf("port %0d %s: expected status %0d other %h%s, seen status %0d other %h",
                           port, describe(request), request.status, request.other,
                           request.alt_status != NO_ALTERNATIVE ?
                             $sformatf(" or status %0d other %h", request.alt_status, request.alt_other) : "",
                           status, other));
          end
        end

        // task life
        if (is_access(request.op)) begin
          if (request.aborted_while_waiting && status != ABORTING) begin
            fail($sformatf("port %0d %s: status %0d after the task's abort report", port, describe(request), status));
          end
          if (!request.live_at_accept && request.op <= OP_NSWRITE && status != ERROR) begin
            fail($sformatf("port %0d %s: status %0d for a task that has not started", port, describe(request), status));
          end
          if (request.live_at_accept && !request.aborted_while_waiting && status == ERROR &&
              commits_offered[request.task_id] == 0) begin
            fail($sformatf("port %0d %s: error for a running task", port, describe(request)));
          end
        end
        if (request.op == OP_BEGIN && (status == GRANTED || status == ABORTING)) begin
          if (started[request.task_id]) begin
            fail($sformatf("port %0d %s: begin granted for a live ID", port, describe(request)));
          end
          started[request.task_id] = 1'b1;
          incarnation[request.task_id]++;
          task_lines[request.task_id].delete();
        end
        if (request.op == OP_BEGIN && request.line[8] && status == ERROR && !request.live_at_accept &&
            started[request.line[7:0]] &&
            commits_offered[request.line[7:0]] == 0) begin
          fail($sformatf("port %0d %s: error for a begin whose parent is live", port, describe(request)));
        end

        // logged lines give the probes that a walk will send
        if (in_bank(request) && status inside {GRANTED, GRANTED_ABORTED}) begin
          if (request.op == OP_READ || request.op == OP_WRITE) begin
            found = 1'b0;
            foreach (task_lines[request.task_id][i]) begin
              if (task_lines[request.task_id][i] == request.line) found = 1'b1;
            end
            if (!found) begin
              task_lines[request.task_id].push_back(request.line);
              probes_possible[request.bank]++;
            end
          end
        end
        // a log overflow sends one rollback probe for its line to its bank
        if (in_bank(request) && status == LOG_OVERFLOW) begin
          probes_possible[request.bank]++;
        end
        if (in_bank(request)) port_bank_done[port][request.bank]++;
        if (request.op == OP_BEGIN) begin
          begins_done++;
          port_begins_done[port]++;
        end
        if (in_bank(request) && status <= LOG_OVERFLOW && status != ABORTING) begin
          bank_done[request.bank]++;
          if (request.order < bank_order[port][request.bank]) begin
            fail($sformatf("port %0d %s: verdict overtook an earlier request to bank %0d", port, describe(request),
                           request.bank));
          end
          bank_order[port][request.bank] = request.order;
        end else if (in_bank(request)) begin
          bank_done[request.bank]++;
        end
        if (status == GRANTED_ABORTED || status == CAPACITY_ABORTED) conflict_verdicts++;
        if (is_access(request.op) && request.op <= OP_NSWRITE) lookup_verdicts++;
        generator_verdict(request, status);
      end

      // reports
      if (report_waiting && (!task_report_valid || task_report_data != report_held_data)) begin
        fail("report withdrawn or changed before it was taken");
      end
      report_waiting = task_report_valid && !task_report_ready;
      report_held_data = task_report_data;
      if (task_report_valid && task_report_ready) begin
        kind = task_report_data[15:14];
        report_task = task_report_data[7:0];
        if (task_report_data[13:8] != 0 || !(kind inside {REPORT_ABORT, REPORT_COMMIT})) begin
          fail($sformatf("malformed report %h", task_report_data));
        end
        if (!started[report_task]) begin
          fail($sformatf("report %h for a task that has not started or was reported", task_report_data));
        end
        if (kind == REPORT_COMMIT && commits_offered[report_task] == 0) begin
          fail($sformatf("commit report %h for a task with no commit offered", task_report_data));
        end
        started[report_task] = 1'b0;
        commits_offered[report_task] = 0;
        report_event[report_task] = 1'b1;
        for (int port = 0; port < port_count; port++) begin
          for (int t = 0; t < tag_count; t++) begin
            if (outstanding_valid[port][t] && outstanding[port][t].task_id == report_task &&
                is_access(outstanding[port][t].op) && outstanding[port][t].live_at_accept) begin
              if (kind == REPORT_COMMIT) begin
                fail($sformatf("commit report %h with a request of the task outstanding", task_report_data));
              end
              outstanding[port][t].aborted_while_waiting = 1'b1;
            end
          end
        end
        foreach (task_lines[report_task][i]) begin
          probes_done[bank_of(task_lines[report_task][i], hash_ctrl)]++;
        end
        task_lines[report_task].delete();
        if (kind == REPORT_ABORT) abort_reports++;
        else commit_reports++;
        received_reports.push_back(report_key(kind, report_task));
        if (report_task < RANDOM_TASKS) phase[report_task] = TASK_IDLE;
        if (reference_on) reference.report(int'(kind), int'(report_task), int'(cycle));
      end

      // commits
      if (task_commit_valid && task_commit_ready) begin
        void'(commit_queue.pop_front());
        if (reference_on) reference.commit(int'(task_commit_id), int'(cycle));
      end

      // traffic generators
      if (generate_mode == GENERATE_RANDOM) random_step();
      if (generate_mode == GENERATE_WORKLOAD) workload_step_all();
    end

    // request ports; queued requests are presented while the banks clear
    for (int port = 0; port < port_count; port++) begin
      if (!core_in_reset && presenting[port] && core_req_valid[port] && core_req_ready[port]) begin
        request = presented[port];
        request.accept_cycle = cycle;
        request.bank = bank_of(request.line, hash_ctrl);
        request.order = port_sequence[port]++;
        request.live_at_accept = started[request.task_id];
        request.incarnation = incarnation[request.task_id];
        request.port_delivered = port_delivered[port];
        if (request.op == OP_BEGIN) begin
          request.begins_done = begins_done;
          request.own_begins = port_begins_accepted[port] - port_begins_done[port];
          begins_accepted++;
          port_begins_accepted[port]++;
        end
        if (in_bank(request)) begin
          request.bank_done = bank_done[request.bank];
          request.own_waiting = port_bank_accepted[port][request.bank] - port_bank_done[port][request.bank];
          request.probes_done = probes_done[request.bank];
          bank_accepted[request.bank]++;
          port_bank_accepted[port][request.bank]++;
        end
        request.bank_accepted = bank_accepted[request.bank];
        request.reference_id = -1;
        if (reference_on) begin
          request.reference_id = reference.accept(port, int'(request.tag), int'(request.op), int'(request.task_id),
                                                  request.timestamp, request.line, request.bank, int'(cycle));
        end
        if (outstanding_valid[port][request.tag]) fail($sformatf("bench reused tag %h on port %0d", request.tag, port));
        outstanding[port][request.tag] = request;
        outstanding_valid[port][request.tag] = 1'b1;
        presenting[port] = 1'b0;
      end
      if (rst_n && !presenting[port] && send_queue[port].size() != 0) begin
        request = send_queue[port][0];
        eligible = request.after_report >= 0 ? report_event[request.after_report] : cycle >= request.start;
        if (eligible && !outstanding_valid[port][request.tag]) begin
          presented[port] = send_queue[port].pop_front();
          presenting[port] = 1'b1;
        end
      end
      core_req_valid[port] <= presenting[port];
      core_req_data[84 * port +: 84] <= {presented[port].op, presented[port].tag, presented[port].task_id,
                                         presented[port].timestamp, presented[port].line};
    end

    task_commit_valid <= commit_queue.size() != 0 && (commit_queue[0] < 'h100 ||
                                                      report_event[8'((commit_queue[0] >> 8) - 1)]);
    task_commit_id <= commit_queue.size() != 0 ? 8'(commit_queue[0]) : 8'd0;
    task_report_ready <= hold_reports ? 1'b0 : random_report_ready ? ($urandom_range(3) != 0) : 1'b1;
  end

  // core reset

  task automatic clear_bench_state();
    for (int port = 0; port < port_count; port++) begin
      send_queue[port].delete();
      presenting[port] = 1'b0;
      port_sequence[port] = 0;
      port_delivered[port] = 0;
      port_begins_accepted[port] = 0;
      port_begins_done[port] = 0;
      for (int bank = 0; bank < 4; bank++) begin
        bank_order[port][bank] = -1;
        port_bank_accepted[port][bank] = 0;
        port_bank_done[port][bank] = 0;
      end
      for (int t = 0; t < tag_count; t++) outstanding_valid[port][t] = 1'b0;
    end
    for (int id = 0; id < task_count; id++) begin
      started[id] = 1'b0;
      commits_offered[id] = 0;
      report_event[id] = 1'b0;
      naming_outstanding[id] = 0;
      begins_naming[id] = 0;
      task_lines[id].delete();
    end
    for (int id = 0; id < random_count; id++) begin
      phase[id] = TASK_IDLE;
      phase_accesses[id] = 0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      bank_accepted[bank] = 0;
      bank_done[bank] = 0;
      probes_possible[bank] = 0;
      probes_done[bank] = 0;
    end
    begins_accepted = 0;
    begins_done = 0;
    commit_queue.delete();
    received_reports.delete();
    expected_reports.delete();
    report_waiting = 1'b0;
    abort_reports = 0;
    commit_reports = 0;
    conflict_verdicts = 0;
    hash_ctrl = '0;
  endtask

  // Asserts rst_n for length cycles and waits until every port is ready.
  // Requests queued before it are presented from the first cycle after the
  // reset, so the first one is taken in the first cycle that ready is 1.
  task automatic core_reset(input int length);
    @(posedge clk);
    rst_n <= 1'b0;
    core_in_reset = 1'b1;
    reset_grace = 0;
    clear_bench_state();
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
    release_cycle = cycle;
    wait_clearing();
  endtask

  // ready after the release of rst_n
  task automatic wait_clearing();
    while (core_in_reset) begin
      @(posedge clk);
      if (cycle - release_cycle > CLEAR_LIMIT + 10) begin
        fail($sformatf("ports not ready %0d cycles after reset", CLEAR_LIMIT + 10));
        break;
      end
    end
  endtask

  // register port

  // held request
  // The clk side may read the held write bit, address and data on any clk
  // edge from the synchronized request to its acknowledge, so they must not
  // change before or after such an edge, whichever reset comes. The check
  // looks inside the design, so only scripts/bench_run.py builds it, as it
  // does the counter deposit.
`ifdef CDU_BENCH_INSIDE
  bit held_open = 1'b0;
  logic [17:0] held_request = '0;

  always @(posedge clk) begin
    bit open;
    logic [17:0] request;
    open = dut.u_reg_port.request_sync && !dut.u_reg_port.ack_clk_domain;
    request = {dut.u_reg_port.request_write, dut.u_reg_port.request_addr, dut.u_reg_port.request_wdata};
    if ((held_open || open) && request !== held_request) begin
      fail($sformatf("held register request write %b address %0d data %0d changed to write %b address %0d data %0d while open",
                     held_request[17], held_request[16:13], held_request[12:0], request[17], request[16:13], request[12:0]));
    end
    held_open = open;
    held_request = request;
  end
`endif

  // port edges for the accesses across rst_n
  always @(posedge reg_ack) reg_ack_rise = $realtime;
  always @(negedge rst_n) rst_n_fall = $realtime;

  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error, input bit now = 1'b0);
    int waited;
    if (!now) @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 200);
    if (!reg_ack) fail($sformatf("no reg_ack for address %0d", address));
    else if (waited - 1 > reg_limit) fail($sformatf("reg_ack after %0d reg_clk cycles", waited - 1));
    if ($isunknown({reg_ack, reg_error, reg_rdata})) fail("unknown value on the register port");
    rdata = reg_rdata;
    error = reg_error;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 200);
    if (reg_ack) fail("reg_ack does not fall");
    if (write && address == 0 && !error) hash_ctrl = data[12:0];
  endtask

  task automatic reg_check(input bit write, input logic [3:0] address, input logic [31:0] data,
                           input logic [31:0] expected, input logic expected_error, input logic [31:0] mask,
                           input bit now = 1'b0);
    logic [31:0] rdata;
    logic error;
    reg_access(write, address, data, rdata, error, now);
    if (error !== expected_error || ((rdata ^ expected) & mask) != 0) begin
      fail($sformatf("register %s %0d data %h: expected rdata %h error %0d, seen rdata %h error %0d",
                     write ? "write" : "read", address, data, expected & mask, expected_error, rdata & mask, error));
    end
  endtask

  // The bench's own counts against the counters and status.
  task automatic check_counters();
    int live;
    live = 0;
    for (int id = 0; id < task_count; id++) live += started[id];
    reg_check(1'b0, 4'd1, 0, 32'(live) | 32'h400, 1'b0, 32'hFFFF_FFFF);
    reg_check(1'b0, 4'd2, 0, 32'(abort_reports), 1'b0, 32'hFFFF_FFFF);
    reg_check(1'b0, 4'd3, 0, 32'(commit_reports), 1'b0, 32'hFFFF_FFFF);
    reg_check(1'b0, 4'd4, 0, 32'(conflict_verdicts), 1'b0, 32'hFFFF_FFFF);
  endtask

  // Sets the three counter registers between two clock edges, with the bench's
  // own counts. Only scripts/bench_run.py defines CDU_BENCH_INSIDE, because
  // the sign-off runs also simulate netlists, which have no such registers.
  task automatic deposit_counters(input logic [31:0] aborts, input logic [31:0] commits, input logic [31:0] conflicts);
`ifdef CDU_BENCH_INSIDE
    @(negedge clk);
    dut.u_reg_port.abort_count = aborts;
    dut.u_reg_port.commit_count = commits;
    dut.u_reg_port.conflict_count = conflicts;
    abort_reports = aborts;
    commit_reports = commits;
    conflict_verdicts = conflicts;
`else
    fail($sformatf("counter deposit of %h %h %h needs CDU_BENCH_INSIDE", aborts, commits, conflicts));
`endif
  endtask

  // waiting

  task automatic wait_requests(input int timeout);
    longint start;
    start = cycle;
    forever begin
      bit busy;
      @(posedge clk);
      busy = 1'b0;
      for (int port = 0; port < port_count; port++) begin
        if (presenting[port] || send_queue[port].size() != 0) busy = 1'b1;
        for (int t = 0; t < tag_count; t++) if (outstanding_valid[port][t]) busy = 1'b1;
      end
      if (!busy) break;
      if (cycle - start > timeout) begin
        for (int port = 0; port < port_count; port++) begin
          for (int t = 0; t < tag_count; t++) begin
            if (outstanding_valid[port][t]) fail($sformatf("no verdict on port %0d for %s", port, describe(outstanding[port][t])));
          end
          if (presenting[port] || send_queue[port].size() != 0) fail($sformatf("port %0d not ready for its requests", port));
          send_queue[port].delete();
          presenting[port] = 1'b0;
          for (int t = 0; t < tag_count; t++) outstanding_valid[port][t] = 1'b0;
        end
        break;
      end
    end
  endtask

  // The time-out runs from the last report, because a sweep has hundreds of
  // walks to wait for.
  task automatic wait_reports();
    longint start;
    int left;
    start = cycle;
    left = expected_reports.size();
    while (expected_reports.size() != 0) begin
      @(posedge clk);
      if (expected_reports.size() != left) begin
        start = cycle;
        left = expected_reports.size();
      end
      for (int i = expected_reports.size() - 1; i >= 0; i--) begin
        for (int j = 0; j < received_reports.size(); j++) begin
          if (received_reports[j] == expected_reports[i]) begin
            received_reports.delete(j);
            expected_reports.delete(i);
            break;
          end
        end
      end
      if (cycle - start > STEP_TIMEOUT) begin
        foreach (expected_reports[i]) begin
          fail($sformatf("missing report kind %0d task %h", expected_reports[i][9:8], expected_reports[i][7:0]));
        end
        expected_reports.delete();
      end
    end
    repeat (QUIET_CYCLES) @(posedge clk);
    foreach (received_reports[i]) begin
      fail($sformatf("unexpected report kind %0d task %h", received_reports[i][9:8], received_reports[i][7:0]));
    end
    received_reports.delete();
    if (!hold_reports && commit_queue.size() != 0) fail($sformatf("commit %h not accepted", 8'(commit_queue[0])));
  endtask

  // vector replay

  task automatic run_vectors(input string name);
    int file;
    string text;
    string word;
    int count;
    logic [63:0] field[11];
    request_t batch[$];
    int batch_port[$];
    request_t request;
    longint batch_start;
    int cases;

    file = $fopen({cases_folder, "/", name, ".txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", cases_folder, "/", name, ".txt"});
      return;
    end
    cases = 0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (text.len() == 0 || text == "\n") continue;
      count = $sscanf(text, "%s", word);
      if (count != 1 || word[0] == "#") continue;
      if (word == "case") begin
        form_close();
        void'($sscanf(text, "case %s", case_name));
        cases++;
        if (form_figures) begin
          if (!form_cases.exists(without_digits(case_name))) form_cases[without_digits(case_name)] = 0;
          form_cases[without_digits(case_name)]++;
        end
      end else if (word == "reset") begin
        core_reset(RESET_CYCLES);
      end else if (word == "req") begin
        count = $sscanf(text, "req %h %h %h %h %h %h %h %h %h %h %h", field[0], field[1], field[2], field[3],
                        field[4], field[5], field[6], field[7], field[8], field[9], field[10]);
        if (count != 11) fail({"unparsed vector line: ", text});
        request = '{default: 0};
        request.op = field[1][2:0];
        request.tag = field[2][3:0];
        request.task_id = field[3][7:0];
        request.timestamp = field[4][31:0];
        request.line = field[5][36:0];
        request.exact = 1'b1;
        request.status = field[6][3:0];
        request.other = field[7][7:0];
        request.alt_status = field[8][3:0];
        request.alt_other = field[9][7:0];
        request.after_report = field[10] >= 64'h100 ? int'(field[10][7:0]) : -1;
        request.start = field[10] >= 64'h100 ? 0 : longint'(field[10]);
        request.timed = field[10] != 0;
        batch.push_back(request);
        batch_port.push_back(int'(field[0][1:0]));
      end else if (word == "sync") begin
        batch_start = cycle;
        for (int id = 0; id < task_count; id++) report_event[id] = 1'b0;
        foreach (batch[i]) begin
          request = batch[i];
          request.start += batch_start;
          send_queue[batch_port[i]].push_back(request);
        end
        batch.delete();
        batch_port.delete();
        wait_requests(STEP_TIMEOUT);
      end else if (word == "report") begin
        count = $sscanf(text, "report %h %h", field[0], field[1]);
        if (count != 2) fail({"unparsed vector line: ", text});
        expected_reports.push_back(report_key(field[0][1:0], field[1][7:0]));
      end else if (word == "wait") begin
        wait_reports();
      end else if (word == "commit") begin
        count = $sscanf(text, "commit %h", field[0]);
        if (count != 1) fail({"unparsed vector line: ", text});
        if ($sscanf(text, "commit %h %h", field[0], field[1]) == 2) begin
          if (field[1] < 64'h100 || field[1] > 64'h1FF) fail({"unparsed vector line: ", text});
          commit_queue.push_back(int'(field[0][7:0]) | int'(field[1][7:0] + 1) << 8);
        end else begin
          commit_queue.push_back(int'(field[0][7:0]));
        end
        commits_offered[field[0][7:0]]++;
      end else if (word == "hold") begin
        count = $sscanf(text, "hold %h", field[0]);
        if (count != 1) fail({"unparsed vector line: ", text});
        hold_reports = field[0] != 0;
      end else if (word == "counters") begin
        check_counters();
      end else if (word == "deposit") begin
        count = $sscanf(text, "deposit %h %h %h", field[0], field[1], field[2]);
        if (count != 3) fail({"unparsed vector line: ", text});
        deposit_counters(field[0][31:0], field[1][31:0], field[2][31:0]);
      end else if (word == "reg") begin
        count = $sscanf(text, "reg %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4], field[5]);
        if (count != 6) fail({"unparsed vector line: ", text});
        reg_check(field[0][0], field[1][3:0], field[2][31:0], field[3][31:0], field[4][0], field[5][31:0]);
      end else begin
        fail({"unparsed vector line: ", text});
      end
    end
    $fclose(file);
    form_close();
    if (cases == 0) fail({"no cases in ", cases_folder, "/", name, ".txt"});
    $display("BENCH %0d cases from %s/%s.txt", cases, cases_folder, name);
  endtask

  // latency: one request at a time to idle banks

  task automatic single(input int port, input logic [2:0] op, input logic [7:0] task_id, input logic [31:0] timestamp,
                        input logic [36:0] line, input logic [3:0] status);
    logic [3:0] tag;
    void'(take_tag(port, tag));
    push_request(port, op, tag, task_id, timestamp, line);
    send_queue[port][0].exact = 1'b1;
    send_queue[port][0].status = status;
    send_queue[port][0].other = 0;
    wait_requests(STEP_TIMEOUT);
    repeat (20) @(posedge clk);
  endtask

  task automatic run_latency();
    int worst_begin;
    core_reset(RESET_CYCLES);
    for (int port = 0; port < port_count; port++) begin
      single(port, OP_BEGIN, 8'(port + 1), 32'(port + 1), 0, GRANTED);
    end
    worst_uncontended = 0;
    measure_uncontended = 1'b1;
    for (int port = 0; port < port_count; port++) begin
      for (int bank = 0; bank < 4; bank++) begin
        single(port, OP_READ, 8'(port + 1), 32'(port + 1), line_at(bank, 16 * port + bank, 0), GRANTED);
        single(port, OP_WRITE, 8'(port + 1), 32'(port + 1), line_at(bank, 16 * port + bank, 0), GRANTED);
        single(port, OP_NSREAD, 8'(port + 1), 32'(port + 1), line_at(bank, 16 * port + bank + 4, 0), GRANTED);
      end
    end
    measure_uncontended = 1'b0;
    $display("FIGURE verdict_cycles %0d", worst_uncontended);
    if (worst_uncontended > VERDICT_LIMIT) fail($sformatf("uncontended verdict after %0d cycles", worst_uncontended));
    worst_begin = worst_latency;
    for (int port = 0; port < port_count; port++) begin
      single(port, OP_BEGIN, 8'(port + 8), 32'(20), 37'(9'h100 | (port + 1)), GRANTED);
      single(port, 3'd6, 8'(port + 1), 32'(port + 1), 0, ERROR);
      single(port, OP_READ, 8'(port + 40), 32'(1), 0, ERROR);
    end
    $display("BENCH worst latency of begins and refused requests %0d", worst_latency);
  endtask

  // workload

  task automatic run_workload();
    longint window_start;
    longint lookups_start;
    core_reset(RESET_CYCLES);
    for (int id = 0; id < workload_count; id++) begin
      phase_timestamp[id] = 32'(id + 1);
      phase[id] = TASK_BEGIN_SENT;
      naming_outstanding[id]++;
      push_request(id % 4, OP_BEGIN, 4'(id / 4), 8'(id), phase_timestamp[id], 0);
    end
    next_timestamp = WORKLOAD_TASKS + 1;
    wait_requests(STEP_TIMEOUT);
    for (int port = 0; port < port_count; port++) next_tag[port] = 0;

    // first touches, two tasks per port at a time
    for (int half = 0; half < 2; half++) begin
      for (int id = 0; id < workload_count; id++) begin
        if (id / 8 != half) continue;
        for (int index = 0; index < 8; index++) begin
          logic [3:0] tag;
          void'(take_tag(id % 4, tag));
          push_request(id % 4, OP_READ, tag, 8'(id), phase_timestamp[id], workload_line(id, index));
        end
      end
      wait_requests(STEP_TIMEOUT);
    end
    for (int id = 0; id < workload_count; id++) phase_accesses[id] = 0;

    // steady state without walks
    worst_latency = 0;
    generate_mode = GENERATE_WORKLOAD;
    repeat (300) @(posedge clk);
    lookups_start = lookup_verdicts;
    window_start = cycle;
    repeat (1000) @(posedge clk);
    $display("FIGURE lookups_per_1000_cycles %0d", lookup_verdicts - lookups_start);
    if (abort_reports != 0 || commit_reports != 0) fail("walk during the steady-state window");

    // commits running
    for (int id = 0; id < workload_count; id++) phase_accesses[id] = 0;
    workload_commits = 1'b1;
    repeat (500) @(posedge clk);
    lookups_start = lookup_verdicts;
    repeat (1000) @(posedge clk);
    $display("FIGURE commit_lookups_per_1000_cycles %0d", lookup_verdicts - lookups_start);
    $display("BENCH commits %0d aborts %0d during the workload", commit_reports, abort_reports);
    if (commit_reports == 0) fail("no commit during the commit phase");

    // drain
    generate_mode = GENERATE_NONE;
    wait_requests(STEP_TIMEOUT);
    drain_tasks();
    $display("FIGURE worst_verdict_cycles %0d", worst_latency);
    check_counters();
  endtask

  // Commits every task in timestamp order until none is live.
  task automatic drain_tasks();
    longint start;
    start = cycle;
    generate_stop = 1'b1;
    generate_mode = GENERATE_RANDOM;
    forever begin
      bit live;
      @(posedge clk);
      live = 1'b0;
      for (int id = 0; id < task_count; id++) live |= started[id];
      for (int id = 0; id < random_count; id++) if (phase[id] != TASK_IDLE) live = 1'b1;
      if (!live && commit_queue.size() == 0) break;
      if (cycle - start > 20000) begin
        fail("tasks still live after the drain");
        break;
      end
    end
    generate_mode = GENERATE_NONE;
    generate_stop = 1'b0;
    wait_requests(STEP_TIMEOUT);
    repeat (QUIET_CYCLES) @(posedge clk);
    received_reports.delete();
  endtask

  // random concurrent traffic

  task automatic random_lines_init();
    for (int i = 0; i < 24; i++) begin
      // four sets of three lines in bank 0 and 1, the rest spread
      if (i < 12) random_lines[i] = line_at(i % 2, 8'h30 + (i / 6), (i / 2) % 3);
      else random_lines[i] = line_at(i % 4, 8'h40 + i, 0);
    end
  endtask

  task automatic random_traffic(input int cycles);
    generate_mode = GENERATE_RANDOM;
    random_report_ready = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic run_random();
    logic [31:0] rdata;
    logic error;
    random_lines_init();
    core_reset(RESET_CYCLES);
    reference_on = 1'b1;
    fork
      random_traffic(6000);
      begin
        // register reads and refused hash writes alongside
        repeat (20) begin
          repeat ($urandom_range(200, 50)) @(posedge reg_clk);
          reg_access(1'b0, 4'($urandom_range(4)), 0, rdata, error);
          if (error) fail("register read refused during traffic");
          if (live_count() > 1) begin
            reg_access(1'b1, 4'd0, 32'h1, rdata, error);
            if (!error && live_count() > 1) fail("hash write accepted while tasks are live");
          end
        end
      end
    join
    random_report_ready = 1'b0;
    drain_tasks();
    $display("BENCH random: %0d verdicts, %0d conflicts, %0d aborts, %0d commits", verdicts_seen, conflict_verdicts,
             abort_reports, commit_reports);
    if (abort_reports == 0 || commit_reports == 0 || conflict_verdicts == 0) fail("random traffic too weak");

    // every verdict and report against the reference model
    reference_on = 1'b0;
    reference.check();
    foreach (reference.failures[i]) fail({"reference model, ", reference.failures[i]});
    $display("BENCH random: %0d lookups, %0d begins and %0d reports checked against the reference model",
             reference.verdicts_checked, reference.begins_checked, reference.reports_checked);
    $display("BENCH random: the order was left open after %0d of them, with at most %0d orders held for one set",
             reference.free_outcomes, reference.most_states);
    check_counters();
  endtask

  function automatic int live_count();
    int live;
    live = 0;
    for (int id = 0; id < task_count; id++) live += started[id];
    return live;
  endfunction

  // register cases that the vectors cannot express

  // Requests of free tasks are refused at their port and never reach a bank,
  // yet HASH_CTRL must stay locked while any of them waits for its verdict.
  task automatic run_hash_in_flight();
    logic [31:0] rdata;
    logic error;
    bit flood;
    core_reset(RESET_CYCLES);
    flood = 1'b1;
    fork
      while (flood) begin
        @(posedge clk);
        for (int port = 0; port < port_count; port++) begin
          logic [3:0] tag;
          if (send_queue[port].size() < 2 && take_tag(port, tag)) begin
            push_request(port, port % 2 ? OP_NSWRITE : OP_READ, tag, 8'(8'h80 + port), 32'd1,
                         line_at(port, 8'h60, 0));
            send_queue[port][send_queue[port].size() - 1].exact = 1'b1;
            send_queue[port][send_queue[port].size() - 1].status = ERROR;
          end
        end
      end
      begin
        repeat (20) @(posedge clk);
        for (int round = 0; round < 4; round++) begin
          reg_access(1'b1, 4'd0, 32'h1, rdata, error);
          if (!error) fail("HASH_CTRL write accepted while requests are in flight");
        end
        flood = 1'b0;
      end
    join
    wait_requests(STEP_TIMEOUT);
    reg_check(1'b0, 4'd0, 0, 0, 1'b0, 32'hFFFF_FFFF);
    reg_check(1'b1, 4'd0, 32'h1, 0, 1'b0, 0);
    reg_check(1'b0, 4'd0, 0, 32'h1, 1'b0, 32'hFFFF_FFFF);
    reg_check(1'b1, 4'd0, 32'h0, 0, 1'b0, 0);
    check_counters();
  endtask

  // Every ID live at once fills the live-task count of STATUS.
  task automatic run_all_ids_live();
    logic [3:0] tag;
    core_reset(RESET_CYCLES);
    for (int id = 0; id < task_count; id++) begin
      void'(take_tag(id % 4, tag));
      push_request(id % 4, OP_BEGIN, tag, 8'(id), 32'd7, 0);
      send_queue[id % 4][send_queue[id % 4].size() - 1].exact = 1'b1;
      send_queue[id % 4][send_queue[id % 4].size() - 1].status = GRANTED;
      if (id % 4 == 3) wait_requests(STEP_TIMEOUT);
    end
    check_counters();
    reg_check(1'b1, 4'd0, 32'h1, 0, 1'b1, 0);
    for (int id = 0; id < task_count; id += 85) begin
      commit_queue.push_back(id);
      commits_offered[id]++;
      expected_reports.push_back(report_key(REPORT_COMMIT, 8'(id)));
    end
    wait_reports();
    check_counters();
  endtask

  // resets

  task automatic begin_after_reset(input logic [7:0] task_id);
    logic [3:0] tag;
    void'(take_tag(0, tag));
    push_request(0, OP_BEGIN, tag, 8'h40 | task_id, 32'd5, 0);
    send_queue[0][0].exact = 1'b1;
    send_queue[0][0].status = GRANTED;
  endtask

  // A refused access stays refused across rst_n, whether it is done before or
  // after the reset. rst_n falls 0 to 42 ns after reg_req rises, in 250 ps
  // steps, so that it comes before the access, during it and while its
  // acknowledge crosses into reg_clk. An accepted read of a nonzero HASH_CTRL
  // goes first, so that a result left over from it or cleared by the reset
  // shows as a wrong reg_error or reg_rdata. The clearing after each reset is
  // not waited for, because no refused access depends on it.
  task automatic run_refused_across_reset();
    logic [31:0] rdata;
    logic error;
    for (int step = 0; step <= 168; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit write;
        logic [3:0] address;
        realtime fall_ns;
        write = kind == 0;
        address = write ? 4'd1 : 4'd9;
        fall_ns = 0.25 * step;
        reg_check(1'b1, 4'd0, 32'h0AAA, 0, 1'b0, 0);
        reg_check(1'b0, 4'd0, 0, 32'h0AAA, 1'b0, 32'hFFFF_FFFF);
        fork
          reg_access(write, address, 32'h0AAA, rdata, error);
          begin
            @(posedge reg_req);
            #(fall_ns);
            rst_n <= 1'b0;
            core_in_reset = 1'b1;
            reset_grace = 0;
            clear_bench_state();
            repeat (RESET_CYCLES) @(posedge clk);
            rst_n <= 1'b1;
            release_cycle = cycle;
          end
        join
        if (error !== 1'b1 || rdata !== 32'd0) begin
          fail($sformatf("refused register %s %0d with rst_n falling %0.2f ns after reg_req: rdata %h error %b",
                         write ? "write" : "read", address, fall_ns, rdata, error));
        end
      end
    end
    wait_clearing();
  endtask

  // rst_n alone: in mid-traffic, across every cycle of a register transfer
  task automatic run_core_resets();
    logic [31:0] rdata;
    logic error;
    longint accepted;
    realtime crossing_ns;
    random_lines_init();
    core_reset(RESET_CYCLES);

    // mid-traffic, the first access taken as soon as ready rises
    for (int round = 0; round < 3; round++) begin
      generate_mode = GENERATE_RANDOM;
      random_report_ready = 1'b1;
      repeat ($urandom_range(1200, 300)) @(posedge clk);
      generate_mode = GENERATE_NONE;
      random_report_ready = 1'b0;
      fork
        core_reset(RESET_CYCLES);
        begin
          repeat (RESET_CYCLES + 1) @(posedge clk);
          begin_after_reset(8'(round));
        end
      join
      accepted = cycle;
      wait_requests(STEP_TIMEOUT);
      check_counters();
      commit_queue.push_back(8'h40 | round);
      commits_offered[8'h40 | round]++;
      expected_reports.push_back(report_key(REPORT_COMMIT, 8'h40 | 8'(round)));
      wait_reports();
      check_counters();
    end

    // A register read or write in progress across rst_n. An access whose
    // reg_ack rises before rst_n falls acted on the old state. One still open
    // then must act on the state after the reset, unless its reg_ack rises
    // less than two reg_clk cycles and four clk cycles after the fall, when
    // the acknowledge may already have been crossing to reg_clk.
    crossing_ns = 2.0 * (2.0 * reg_half_ns * 1.0006) + 4.0 * period_ns;
    reg_limit = 80;
    for (int offset = 0; offset < 120; offset += 3) begin
      realtime ack_time;
      realtime reset_time;
      logic [31:0] after;
      bit write;
      bit before_reset;
      bit open_reset;
      write = (offset / 3) % 2;
      reg_check(1'b1, 4'd0, 32'h0AAA, 0, 1'b0, 0);
      fork
        reg_access(write, 4'd0, 32'h0555, rdata, error);
        begin
          @(posedge reg_clk);
          repeat (offset) @(posedge clk);
          core_reset(RESET_CYCLES);
        end
      join
      ack_time = reg_ack_rise;
      reset_time = rst_n_fall;
      before_reset = ack_time < reset_time;
      open_reset = ack_time >= reset_time + crossing_ns;
      reg_access(1'b0, 4'd0, 0, after, error);
      if (error) fail("HASH_CTRL read refused");
      if (write) begin
        if (error || (before_reset && after != 0) || (open_reset && after != 32'h0555) ||
            !(after inside {32'h0, 32'h0555})) begin
          fail($sformatf("write across rst_n at offset %0d: HASH_CTRL %h after, ack %0t reset %0t", offset, after,
                         ack_time, reset_time));
        end
      end else begin
        if (after != 0 || (before_reset && rdata != 32'h0AAA) || (open_reset && rdata != 0) ||
            !(rdata inside {32'h0, 32'h0AAA})) begin
          fail($sformatf("read across rst_n at offset %0d: read %h, HASH_CTRL %h after, ack %0t reset %0t", offset,
                         rdata, after, ack_time, reset_time));
        end
      end
      hash_ctrl = after[12:0];
    end
    run_refused_across_reset();
    reg_limit = REG_ACCESS_LIMIT;
    check_counters();
  endtask

  // reg_rst_n alone in every cycle of a transfer, then both resets together
  task automatic run_reg_resets();
    logic [31:0] rdata;
    logic error;
    logic [31:0] previous;
    int window;
    random_lines_init();
    core_reset(RESET_CYCLES);

    for (int offset = 0; offset < 16; offset++) begin
      bit write;
      write = offset % 2;
      previous = 32'(offset * 3);
      reg_check(1'b1, 4'd0, previous, 0, 1'b0, 0);
      fork
        begin
          @(posedge reg_clk);
          reg_req <= 1'b1;
          reg_write <= write;
          reg_addr <= 4'd0;
          reg_wdata <= 32'h1000 | offset;
          repeat (offset) @(posedge reg_clk);
          reg_rst_n <= 1'b0;
          reg_req <= 1'b0;
          repeat (3) @(posedge reg_clk);
          for (int i = 3; i < RESET_CYCLES; i++) begin
            if (reg_ack) fail("reg_ack during reg_rst_n");
            @(posedge reg_clk);
          end
          reg_rst_n <= 1'b1;
        end
      join
      reg_access(1'b0, 4'd0, 0, rdata, error, 1'b1);
      if (error || (rdata != previous && !(write && rdata == (32'h1000 | offset)))) begin
        fail($sformatf("HASH_CTRL %h after a reg_rst_n at transfer cycle %0d", rdata, offset));
      end
      hash_ctrl = rdata[12:0];
    end
    reg_check(1'b1, 4'd0, 0, 0, 1'b0, 0);

    // a live task keeps running through reg_rst_n
    single(0, OP_BEGIN, 8'd1, 32'd1, 0, GRANTED);
    single(1, OP_WRITE, 8'd1, 32'd1, line_at(1, 3, 0), GRANTED);
    for (int round = 0; round < 3; round++) begin
      repeat (round + 1) @(posedge reg_clk);
      reg_rst_n <= 1'b0;
      repeat (RESET_CYCLES) @(posedge reg_clk);
      reg_rst_n <= 1'b1;
      reg_check(1'b0, 4'd1, 0, 32'h401, 1'b0, 32'hFFFF_FFFF, 1'b1);
    end
    commit_queue.push_back(1);
    commits_offered[1]++;
    expected_reports.push_back(report_key(REPORT_COMMIT, 8'd1));
    wait_reports();
    check_counters();

    // both resets at their minimum length, from random traffic
    for (int round = 0; round < 3; round++) begin
      generate_mode = GENERATE_RANDOM;
      random_report_ready = 1'b1;
      repeat ($urandom_range(1000, 200)) @(posedge clk);
      generate_mode = GENERATE_NONE;
      random_report_ready = 1'b0;
      fork
        core_reset(RESET_CYCLES);
        begin
          @(posedge reg_clk);
          reg_rst_n <= 1'b0;
          repeat (RESET_CYCLES) @(posedge reg_clk);
          reg_rst_n <= 1'b1;
          reg_check(1'b0, 4'd0, 0, 0, 1'b0, 32'hFFFF_FFFF, 1'b1);
        end
        begin
          repeat (2) @(posedge clk);
          begin_after_reset(8'(round + 4));
        end
      join
      wait_requests(STEP_TIMEOUT);
      check_counters();
    end

    // reg_rst_n while a HASH_CTRL write waits behind rst_n. rst_n is released
    // in every clk cycle from the fall of reg_rst_n to three reg_clk cycles
    // after its rise, so that the clk side leaves its reset before, while and
    // after the reg_clk side drops the request and its held data.
    window = (RESET_CYCLES + 3) * int'(2.0 * reg_half_ns / period_ns);
    for (int offset = 0; offset < window; offset++) begin
      logic [31:0] written;
      written = 32'h1000 | 32'(offset);
      @(posedge clk);
      rst_n <= 1'b0;
      core_in_reset = 1'b1;
      reset_grace = 0;
      clear_bench_state();
      @(posedge reg_clk);
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= 4'd0;
      reg_wdata <= written;
      repeat (4) @(posedge reg_clk);
      if (reg_ack) fail("reg_ack while rst_n is asserted");
      fork
        // reg_req stays up until the last cycle of the reset, so that the
        // reset and not a falling request clears the request
        begin
          reg_rst_n <= 1'b0;
          repeat (RESET_CYCLES - 1) @(posedge reg_clk);
          reg_req <= 1'b0;
          @(posedge reg_clk);
          reg_rst_n <= 1'b1;
        end
        begin
          repeat (offset) @(posedge clk);
          rst_n <= 1'b1;
          release_cycle = cycle;
        end
      join
      wait_clearing();
      reg_access(1'b0, 4'd0, 0, rdata, error);
      if (error || (rdata != 0 && rdata != written)) begin
        fail($sformatf("HASH_CTRL %h after reg_rst_n with rst_n released %0d clk cycles later", rdata, offset));
      end
      hash_ctrl = rdata[12:0];
    end
  endtask

  // begins held by the walker

  task automatic run_walker_begins();
    run_vectors("walker_begins");
    $display("BENCH worst begin latency %0d cycles (%s)", worst_begin, worst_begin_note);
    $display("BENCH smallest margin of a begin to its bound %0d cycles (%s)", begin_margin, begin_margin_note);
  endtask

  // watchdog and main sequence

  initial begin
    int limit_us;
    limit_us = 400;
    // the overflow sweep with eighth lines runs about 2 ms
    if ($test$plusargs("test=overflow_eighth_lines")) limit_us = 4000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0d us in case %s", limit_us, case_name);
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($urandom(seed));
    for (int port = 0; port < port_count; port++) next_tag[port] = 0;
    clear_bench_state();

    // both resets from time zero for their minimum length
    repeat (RESET_CYCLES) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    case_name = test_name;
    case (test_name)
      "directed", "aborts", "review", "sequential", "sweeps": run_vectors(test_name);
      "begin_burst": begin
        begin_step = 2;
        run_vectors(test_name);
      end
      "registers": begin
        run_vectors(test_name);
        case_name = "hash_refused_in_flight";
        run_hash_in_flight();
        case_name = "all_ids_live";
        run_all_ids_live();
      end
      "latency": run_latency();
      "workload": run_workload();
      "random": run_random();
      "core_resets": run_core_resets();
      "reg_resets": run_reg_resets();
      "walker_begins": run_walker_begins();
      "wraps", "append_wait", "overflow_own_bank", "overflow_twice_bank": run_vectors(test_name);
      "overflow_eighth_lines": begin
        form_figures = 1'b1;
        run_vectors(test_name);
        form_summary();
      end
      default: fail({"unknown test ", test_name});
    endcase
    repeat (10) @(posedge clk);
    foreach (failure_kinds[kind]) begin
      $display("BENCH FAIL summary %0d x %s", failure_kinds[kind], kind);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

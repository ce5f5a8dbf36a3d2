`timescale 1ns / 1ps
// Four-state testbench of cdu for Icarus, with resets at power-up and in mid-traffic

`define KNOWN(signal) \
  if ($isunknown(signal)) fail($sformatf("%m: %s unknown (%h)", `"signal`", signal));

`define KNOWN_IF(condition, signal) \
  if ((condition) === 1'b1 && $isunknown(signal)) fail($sformatf("%m: %s unknown (%h) while %s", `"signal`", signal, `"condition`"));

`define CHECK_QUEUE(queue) \
  `KNOWN(queue.write_pointer) \
  `KNOWN(queue.read_pointer) \
  `KNOWN(queue.occupied) \
  `KNOWN(queue.credit)

`define CHECK_BANK(bank) \
  `KNOWN(dut.bank.u_issue.write_phase) \
  `KNOWN(dut.bank.u_issue.sweep) \
  `KNOWN(dut.bank.u_issue.sweep_set) \
  `KNOWN(dut.bank.u_issue.ready) \
  `KNOWN(dut.bank.u_issue.round_robin) \
  `KNOWN(dut.bank.u_issue.issue_valid) \
  `KNOWN(dut.bank.u_issue.issue_probe) \
  `KNOWN(dut.bank.u_issue.probe_pop) \
  `KNOWN(dut.bank.u_issue.core_pop) \
  `CHECK_QUEUE(dut.bank.u_ingress.g_core[0].u_queue) \
  `CHECK_QUEUE(dut.bank.u_ingress.g_core[1].u_queue) \
  `CHECK_QUEUE(dut.bank.u_ingress.g_core[2].u_queue) \
  `CHECK_QUEUE(dut.bank.u_ingress.g_core[3].u_queue) \
  `CHECK_QUEUE(dut.bank.u_ingress.u_probe_queue) \
  `KNOWN(dut.bank.u_lookup.stage_spec) \
  `KNOWN(dut.bank.u_lookup.stage_nonspec) \
  `KNOWN(dut.bank.u_lookup.stage_probe) \
  `KNOWN(dut.bank.u_lookup.stage_rollback) \
  `KNOWN(dut.bank.u_lookup.sram_write) \
  `KNOWN(dut.bank.u_lookup.tag_enable) \
  `KNOWN(dut.bank.u_lookup.record_enable) \
  `KNOWN(dut.bank.u_lookup.done_lookup) \
  `KNOWN(dut.bank.u_lookup.done_probe) \
  `KNOWN(dut.bank.u_lookup.done_victim_valid) \
  `KNOWN_IF(dut.bank.u_lookup.stage_valid, dut.bank.u_lookup.hit) \
  `KNOWN_IF(dut.bank.u_lookup.stage_lookup, dut.bank.u_lookup.granted) \
  `KNOWN_IF(dut.bank.u_lookup.stage_lookup, dut.bank.u_lookup.done_status) \
  `KNOWN_IF(dut.bank.u_lookup.stage_lookup, dut.bank.u_lookup.done_first) \
  `KNOWN(dut.bank.u_egress.verdict_valid) \
  `KNOWN(dut.bank.u_egress.probe_done) \
  `KNOWN(dut.bank.u_egress.victim_valid)

module cdu_x_reset_tb;

  localparam realtime CLK_PERIOD = 1.25;
  localparam realtime REG_HIGH = 5.002;
  localparam realtime REG_LOW = 5.003;
  localparam realtime REG_PERIOD = REG_HIGH + REG_LOW;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_LIMIT = 262;
  localparam int REG_OFFSETS = 12;
  localparam int TIMEOUT = 400;
  localparam int REG_TIMEOUT = 40;
  localparam int DRAIN_TIMEOUT = 5000;
  localparam int ORDER_SIZE = 1024;
  localparam int PORT_TASKS = 16;

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_BEGIN = 3'd2;
  localparam logic [2:0] OP_NSREAD = 3'd3;

  localparam logic [3:0] STATUS_GRANTED = 4'd0;
  localparam logic [3:0] STATUS_GRANTED_ABORTED = 4'd1;
  localparam logic [3:0] STATUS_ERROR = 4'd7;

  localparam logic [1:0] REPORT_ABORT = 2'd1;
  localparam logic [1:0] REPORT_COMMIT = 2'd2;

  localparam logic [3:0] REG_HASH_CTRL = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd1;
  localparam logic [3:0] REG_ABORT_COUNT = 4'd2;
  localparam logic [3:0] REG_COMMIT_COUNT = 4'd3;
  localparam logic [3:0] REG_CONFLICT_COUNT = 4'd4;
  localparam logic [3:0] REG_UNUSED = 4'd9;

  localparam int RESET_CORE = 0;
  localparam int RESET_REGISTER = 1;
  localparam int RESET_BOTH = 2;

  localparam int MODE_DISCARD = 0;
  localparam int MODE_TRAFFIC = 1;
  localparam int MODE_DIRECTED = 2;

  // clocks

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The register clock period is 10.005 ns, so its phase against clk moves by 5 ps a cycle and
  // goes round about ten times in a run. Its edges sit on picosecond values that no clk edge
  // takes, so a reset or request driven on one clock never races an edge of the other.
  initial begin
    #3.371;
    forever begin
      #REG_LOW reg_clk = 1'b1;
      #REG_HIGH reg_clk = 1'b0;
    end
  end

  // design under test, every input driven from time zero

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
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

  // failures and random numbers

  int errors = 0;
  int seed = 1;

  // A broken design would fail on every cycle, so the run ends at the hundredth failure.
  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("X-CHECK FAIL %0t: %s", $realtime, message);
    $fflush();
    if (errors == 100) begin
      $display("FOUR-STATE FAIL: stopped at %0d unknown, missing or wrong values", errors);
      $finish;
    end
  endtask

  function automatic int random(input int range);
    return $unsigned($random(seed)) % range;
  endfunction

  // Each domain's outputs are checked from the end of its power-up reset to the end of the run,
  // and the clk state from the fourth edge after it, when the reset has passed the synchronizer
  // and the distribution register. The SRAM and clock gate models check their enables once
  // both domains are out of reset.
  bit core_armed = 1'b0;
  bit state_armed = 1'b0;
  bit reg_armed = 1'b0;
  bit armed = 1'b0;

  // reset windows

  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  bit core_quiet = 1'b0;
  int clear_edges = 0;
  int clear_worst = 0;
  realtime core_fall_time = -1.0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) core_reset_edges++;
    else core_reset_edges = 0;
    if (core_quiet && rst_n === 1'b1) clear_edges++;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) reg_reset_edges++;
    else reg_reset_edges = 0;
  end

  // From the fourth clk edge of rst_n until the banks have cleared, every clk control output
  // is 0, and then all four request ports and the commit port become ready together.
  always @(negedge clk) begin
    if (rst_n === 1'b0 && core_reset_edges >= 4 && !core_quiet) begin
      core_quiet = 1'b1;
      clear_edges = 0;
    end
    if (core_quiet) begin
      if (rst_n === 1'b1 && core_req_ready !== 4'h0) begin
        core_quiet = 1'b0;
        if (core_req_ready !== 4'hF || task_commit_ready !== 1'b1) begin
          fail($sformatf("ready after clearing: core_req_ready %b task_commit_ready %b", core_req_ready, task_commit_ready));
        end
        if (clear_edges > CLEAR_LIMIT) fail($sformatf("ports ready %0d clk cycles after rst_n rose, limit %0d", clear_edges, CLEAR_LIMIT));
        if (clear_edges > clear_worst) clear_worst = clear_edges;
      end else if (core_req_ready !== 4'h0 || task_commit_ready !== 1'b0 || core_verdict_valid !== 4'h0 ||
                   task_report_valid !== 1'b0) begin
        fail($sformatf("in reset or clearing: core_req_ready %b task_commit_ready %b core_verdict_valid %b task_report_valid %b",
                       core_req_ready, task_commit_ready, core_verdict_valid, task_report_valid));
      end else if (clear_edges == CLEAR_LIMIT + 20) begin
        fail("ports not ready after clearing");
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n === 1'b0 && reg_reset_edges >= 3 && reg_ack !== 1'b0) fail($sformatf("reg_ack %b in reset", reg_ack));
  end

  // control outputs, and data while valid

  always @(negedge clk) begin
    if (core_armed) begin
      `KNOWN(core_req_ready)
      `KNOWN(core_verdict_valid)
      `KNOWN(task_commit_ready)
      `KNOWN(task_report_valid)
      for (int port = 0; port < 4; port++) begin
        if (core_verdict_valid[port] === 1'b1 && $isunknown(core_verdict_data[16 * port +: 16])) begin
          fail($sformatf("core_verdict_data of port %0d %h while valid", port, core_verdict_data[16 * port +: 16]));
        end
      end
      `KNOWN_IF(task_report_valid, task_report_data)
    end
  end

  // Each signal is tested alone, because Icarus 13 reports any concatenation as unknown in
  // $isunknown.
  always @(negedge reg_clk) begin
    if (reg_armed) begin
      `KNOWN(reg_ack)
      `KNOWN(reg_error)
      `KNOWN_IF(reg_ack, reg_rdata)
    end
  end

  // Control state inside the design. Icarus takes the else branch of an unknown condition and
  // leaves a register with an unknown clock enable loaded, so an unknown here need not reach
  // an output. Data registers without a reset are checked only while a valid qualifies them.

  always @(negedge clk) begin
    if (state_armed) begin
      // reset, shared state and links between units
      `KNOWN(dut.reset)
      `KNOWN(dut.bank_rst_n)
      `KNOWN(dut.init_done)
      `KNOWN(dut.hash_ctrl)
      `KNOWN(dut.epoch)
      `KNOWN(dut.walking)
      `KNOWN(dut.walk_task)
      `KNOWN(dut.walker_task)
      `KNOWN(dut.live_count)
      `KNOWN(dut.task_running)
      `KNOWN(dut.task_aborting)
      `KNOWN(dut.in_flight)
      `KNOWN(dut.probes_idle)
      `KNOWN(dut.walker_busy)
      `KNOWN(dut.hash_busy)
      `KNOWN(dut.port_outstanding)
      `KNOWN(dut.lookup_grant)
      `KNOWN(dut.begin_grant)
      `KNOWN(dut.lookup_sent)
      `KNOWN(dut.bank_lookup_valid)
      `KNOWN(dut.bank_lookup_credit)
      `KNOWN(dut.bank_probe_valid)
      `KNOWN(dut.bank_probe_credit)
      `KNOWN(dut.bank_verdict_valid)
      `KNOWN(dut.bank_probe_done)
      `KNOWN(dut.bank_victim_valid)
      `KNOWN(dut.bank_ready)
      `KNOWN(dut.verdict_valid)
      `KNOWN(dut.verdict_head_first)
      `KNOWN(dut.append_grant)
      `KNOWN(dut.append_hold)
      `KNOWN(dut.begin_verdict_valid)
      `KNOWN(dut.append_verdict_valid)
      `KNOWN(dut.victim_valid)
      `KNOWN(dut.retire_valid)
      `KNOWN(dut.probe_request)
      `KNOWN(dut.probe_grant)
      `KNOWN(dut.overflow_mark_valid)
      `KNOWN(dut.begin_abort_valid)
      `KNOWN(dut.begin_started)
      `KNOWN(dut.walker_abort_start)
      `KNOWN(dut.walker_commit_start)
      `KNOWN(dut.walker_free)
      `KNOWN(dut.abort_done)
      `KNOWN(dut.commit_done)
      `KNOWN(dut.walker_count_soon)
      `KNOWN(dut.walker_count_read)
      `KNOWN(dut.walker_log_read)
      `KNOWN(dut.walker_table_read)
      `KNOWN(dut.walker_table_grant)
      `KNOWN(dut.walker_child_read)
      `KNOWN(dut.walker_child_grant)
      `KNOWN_IF(dut.probe_request, dut.probe_bank)
      `KNOWN_IF(dut.begin_verdict_valid, dut.begin_verdict_port)
      `KNOWN_IF(dut.append_verdict_valid, dut.append_verdict_port)
      for (int b = 0; b < 4; b++) begin
        `KNOWN_IF(dut.verdict_valid[b], dut.verdict_port[b])
        `KNOWN_IF(dut.bank_lookup_valid[b], dut.bank_lookup_port[b])
        `KNOWN_IF(dut.bank_lookup_valid[b], dut.bank_lookup_epoch[b])
        `KNOWN_IF(dut.bank_probe_valid[b], dut.bank_probe_rollback[b])
        `KNOWN_IF(dut.bank_verdict_valid[b], dut.bank_verdict_port[b])
        `KNOWN_IF(dut.bank_verdict_valid[b], dut.bank_verdict_status[b])
        `KNOWN_IF(dut.bank_verdict_valid[b], dut.bank_verdict_first[b])
        `KNOWN_IF(dut.bank_verdict_valid[b], dut.bank_verdict_epoch[b])
      end
      for (int k = 0; k < 12; k++) begin
        `KNOWN_IF(dut.victim_valid[k], dut.victim_task[k])
      end

      // abort walker
      `KNOWN(dut.u_abort_walker.walk_state)
      `KNOWN(dut.u_abort_walker.walk_commit)
      `KNOWN(dut.u_abort_walker.pending)
      `KNOWN(dut.u_abort_walker.pending_any)
      `KNOWN(dut.u_abort_walker.group_any)
      `KNOWN(dut.u_abort_walker.candidate_valid)
      `KNOWN(dut.u_abort_walker.candidate_task)
      `KNOWN(dut.u_abort_walker.marks_arriving)
      `KNOWN(dut.u_abort_walker.commit_valid)
      `KNOWN(dut.u_abort_walker.commit_task)
      `KNOWN(dut.u_abort_walker.commit_fresh)
      `KNOWN(dut.u_abort_walker.commit_seen)
      `KNOWN(dut.u_abort_walker.commit_running)
      `KNOWN(dut.u_abort_walker.commit_take)
      `KNOWN(dut.u_abort_walker.commit_drop)
      `KNOWN(dut.u_abort_walker.sent_events)
      `KNOWN(dut.u_abort_walker.sent_epoch)
      `KNOWN(dut.u_abort_walker.retire_events)
      `KNOWN(dut.u_abort_walker.retire_total[0])
      `KNOWN(dut.u_abort_walker.retire_total[1])
      `KNOWN(dut.u_abort_walker.epoch_count[0])
      `KNOWN(dut.u_abort_walker.epoch_count[1])
      `KNOWN(dut.u_abort_walker.drained)
      `KNOWN(dut.u_abort_walker.index)
      `KNOWN(dut.u_abort_walker.log_total)
      `KNOWN(dut.u_abort_walker.child_total)
      `KNOWN(dut.u_abort_walker.report_load)
      `KNOWN_IF(dut.u_abort_walker.child_mark_valid, dut.u_abort_walker.child_mark_task)

      // task table
      `KNOWN(dut.u_task_table.task_state)
      `KNOWN(dut.u_task_table.log_count)
      `KNOWN(dut.u_task_table.child_count)
      `KNOWN(dut.u_task_table.begin_valid)
      `KNOWN(dut.u_task_table.begin_priority)
      `KNOWN(dut.u_task_table.begin_check)
      `KNOWN(dut.u_task_table.begin_load)
      `KNOWN(dut.u_task_table.write_valid)
      `KNOWN(dut.u_task_table.merge_valid)
      `KNOWN(dut.u_task_table.merge_load)
      `KNOWN(dut.u_task_table.append_valid)
      `KNOWN(dut.u_task_table.append_priority)
      `KNOWN(dut.u_task_table.append_load)
      `KNOWN(dut.u_task_table.append_go)
      `KNOWN(dut.u_task_table.append_write)
      `KNOWN(dut.u_task_table.overflow_state)
      `KNOWN(dut.u_task_table.overflow_start)
      `KNOWN(dut.u_task_table.overflow_table_read)
      `KNOWN(dut.u_task_table.table_enable)
      `KNOWN(dut.u_task_table.child_enable)
      `KNOWN(dut.u_task_table.log_enable)
      `KNOWN_IF(dut.u_task_table.begin_valid, dut.u_task_table.begin_port)
      `KNOWN_IF(dut.u_task_table.begin_valid, dut.u_task_table.begin_task)
      `KNOWN_IF(dut.u_task_table.begin_valid, dut.u_task_table.begin_has_parent)
      `KNOWN_IF(dut.u_task_table.begin_valid, dut.u_task_table.begin_parent)
      `KNOWN_IF(dut.u_task_table.begin_check, dut.u_task_table.start)
      `KNOWN_IF(dut.u_task_table.begin_check, dut.u_task_table.append_child)
      `KNOWN_IF(dut.u_task_table.begin_check, dut.u_task_table.abort_child)
      `KNOWN_IF(dut.u_task_table.begin_check, dut.u_task_table.check_status)
      `KNOWN_IF(dut.u_task_table.write_valid, dut.u_task_table.write_append)
      `KNOWN_IF(dut.u_task_table.write_valid, dut.u_task_table.write_epoch)
      `KNOWN_IF(dut.u_task_table.write_valid, dut.u_task_table.write_parent)
      `KNOWN_IF(dut.u_task_table.merge_valid, dut.u_task_table.merge_epoch)
      `KNOWN_IF(dut.u_task_table.append_valid, dut.u_task_table.append_task)
      `KNOWN_IF(dut.u_task_table.append_valid, dut.u_task_table.append_bank)
      `KNOWN_IF(dut.u_task_table.append_valid, dut.u_task_table.append_port)
      `KNOWN_IF(dut.u_task_table.append_valid, dut.u_task_table.append_epoch)
      `KNOWN_IF(dut.u_task_table.append_valid, dut.u_task_table.append_count)
      `KNOWN_IF(dut.u_task_table.overflow_probe_request, dut.u_task_table.overflow_epoch)

      // register port, clk side
      `KNOWN(dut.u_reg_port.request_sync)
      `KNOWN(dut.u_reg_port.ack_clk_domain)
      `KNOWN(dut.u_reg_port.restart_clk_domain)
      `KNOWN(dut.u_reg_port.perform)
      `KNOWN_IF(dut.u_reg_port.ack_clk_domain, dut.u_reg_port.error_clk_domain)
      `KNOWN(dut.u_reg_port.conflicts)
      `KNOWN_IF(dut.u_reg_port.perform, dut.u_reg_port.access_error)
      `KNOWN_IF(dut.u_reg_port.perform, dut.u_reg_port.hash_write)

      // crossbar
      `KNOWN(dut.u_crossbar.in_flight)
      `KNOWN(dut.u_crossbar.verdict_pop)
      `KNOWN(dut.u_crossbar.probes_out)
      `KNOWN(dut.u_crossbar.probe_credit)
      `KNOWN(dut.u_crossbar.credit_return)
      `KNOWN(dut.u_crossbar.probe_credit_return)
      `KNOWN(dut.u_crossbar.probe_done_q)

      // banks
      `CHECK_BANK(u_bank0)
      `CHECK_BANK(u_bank1)
      `CHECK_BANK(u_bank2)
      `CHECK_BANK(u_bank3)
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port_check
    always @(negedge clk) begin
      if (state_armed) begin
        `KNOWN(dut.g_port[p].u_port.buffer_count)
        `KNOWN(dut.g_port[p].u_port.reserved)
        `KNOWN(dut.g_port[p].u_port.store_count)
        `KNOWN(dut.g_port[p].u_port.read_pointer)
        `KNOWN(dut.g_port[p].u_port.write_pointer)
        `KNOWN_IF(dut.g_port[p].u_port.head_valid, dut.g_port[p].u_port.stale0)
        `KNOWN_IF(dut.g_port[p].u_port.buffer_count == 2'd2, dut.g_port[p].u_port.stale1)
        `KNOWN(dut.g_port[p].u_port.accept)
        `KNOWN(dut.g_port[p].u_port.consume)
        `KNOWN(dut.g_port[p].u_port.entry0_load)
        `KNOWN(dut.g_port[p].u_port.entry1_load)
        `KNOWN(dut.g_port[p].u_port.store_load)
        `KNOWN(dut.g_port[p].u_port.input_valid)
        `KNOWN(dut.g_port[p].u_port.output_valid_next)
        `KNOWN(dut.g_port[p].u_port.refuse_valid)
        `KNOWN(dut.g_port[p].u_port.head_lookup)
        `KNOWN(dut.g_port[p].u_port.head_begin)
        `KNOWN_IF(dut.g_port[p].u_port.head_valid, dut.g_port[p].u_port.head_task)
        `KNOWN_IF(dut.g_port[p].u_port.head_valid, dut.g_port[p].u_port.head_bank)
        `KNOWN_IF(dut.g_port[p].u_port.head_lookup, dut.g_port[p].u_port.head_running)
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_crossbar_check
    always @(negedge clk) begin
      if (state_armed) begin
        `KNOWN(dut.u_crossbar.g_arbiter[b].credit[0])
        `KNOWN(dut.u_crossbar.g_arbiter[b].credit[1])
        `KNOWN(dut.u_crossbar.g_arbiter[b].credit[2])
        `KNOWN(dut.u_crossbar.g_arbiter[b].credit[3])
        `KNOWN(dut.u_crossbar.g_arbiter[b].priority_port)
        `KNOWN(dut.u_crossbar.g_arbiter[b].request)
        `KNOWN(dut.u_crossbar.g_arbiter[b].grant)
        `KNOWN(dut.u_crossbar.g_verdict[b].count)
        `KNOWN(dut.u_crossbar.g_verdict[b].read_select)
        `KNOWN(dut.u_crossbar.g_verdict[b].write_pointer)
        `KNOWN_IF(dut.u_crossbar.g_verdict[b].head_valid, dut.u_crossbar.g_verdict[b].head)
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      `KNOWN(dut.reg_reset)
      `KNOWN(dut.u_reg_port.request)
      `KNOWN(dut.u_reg_port.request_load)
      `KNOWN(dut.u_reg_port.request_write)
      `KNOWN(dut.u_reg_port.request_addr)
      `KNOWN(dut.u_reg_port.ack_sync)
      `KNOWN(dut.u_reg_port.restart_sync)
    end
  end

  // verdicts and reports, taken at the edge that transfers them

  int mode = MODE_DISCARD;
  int verdicts = 0;
  int reports = 0;
  logic [15:0] verdict_log [4][32];
  int verdict_count [4];
  int verdict_taken [4];
  logic [15:0] report_log [16];
  int report_count = 0;
  int report_taken = 0;

  always @(posedge clk) begin
    if (core_armed) begin
      for (int port = 0; port < 4; port++) begin
        if (core_verdict_valid[port] === 1'b1) begin
          verdicts++;
          if (mode == MODE_TRAFFIC) begin
            traffic_verdict(port, core_verdict_data[16 * port +: 16]);
          end else if (mode == MODE_DIRECTED) begin
            if (verdict_count[port] < 32) verdict_log[port][verdict_count[port]] = core_verdict_data[16 * port +: 16];
            verdict_count[port]++;
          end
        end
      end
      if (task_report_valid === 1'b1 && task_report_ready === 1'b1) begin
        reports++;
        if (mode == MODE_TRAFFIC) begin
          traffic_report(task_report_data);
        end else if (mode == MODE_DIRECTED) begin
          if (report_count < 16) report_log[report_count] = task_report_data;
          report_count++;
        end
      end
    end
  end

  // traffic bookkeeping

  int next_timestamp = 100;
  bit task_live [256];
  bit task_begun [256];
  bit task_started [256];
  bit task_reported [256];
  bit task_finished [256];
  bit task_commit_sent [256];
  int task_outstanding [256];
  bit tag_busy [4][16];
  logic [7:0] tag_task [4][16];
  logic [2:0] tag_op [4][16];
  int tag_next [4];
  int requests_sent [4];
  int requests_answered [4];
  int order_list [ORDER_SIZE];
  int order_head = 0;
  int order_tail = 0;
  int drivers_running = 0;
  bit task_unit_running = 1'b0;
  bit commit_in_flight = 1'b0;
  bit traffic_stop = 1'b0;

  task automatic traffic_clear();
    for (int id = 0; id < 256; id++) begin
      task_live[id] = 1'b0;
      task_begun[id] = 1'b0;
      task_started[id] = 1'b0;
      task_reported[id] = 1'b0;
      task_finished[id] = 1'b0;
      task_commit_sent[id] = 1'b0;
      task_outstanding[id] = 0;
    end
    for (int port = 0; port < 4; port++) begin
      for (int tag = 0; tag < 16; tag++) tag_busy[port][tag] = 1'b0;
      requests_sent[port] = 0;
      requests_answered[port] = 0;
    end
    order_head = 0;
    order_tail = 0;
    drivers_running = 0;
    task_unit_running = 1'b0;
    commit_in_flight = 1'b0;
  endtask

  // An ID is free again once its report is in, or its begin was refused, and its port has
  // every verdict of it.
  task automatic release_task(input int id);
    if (task_finished[id] && task_begun[id] && (task_reported[id] || !task_started[id])) task_live[id] = 1'b0;
  endtask

  task automatic traffic_verdict(input int port, input logic [15:0] verdict);
    int tag;
    int id;
    tag = verdict[15:12];
    if (!tag_busy[port][tag]) begin
      fail($sformatf("verdict %h on port %0d with no request", verdict, port));
    end else begin
      tag_busy[port][tag] = 1'b0;
      requests_answered[port]++;
      id = tag_task[port][tag];
      task_outstanding[id]--;
      if (tag_op[port][tag] == OP_BEGIN) begin
        task_begun[id] = 1'b1;
        task_started[id] = verdict[11:8] == STATUS_GRANTED;
        if (!task_started[id]) fail($sformatf("begin of task %0d refused: verdict %h", id, verdict));
      end
      release_task(id);
    end
  endtask

  task automatic traffic_report(input logic [15:0] report);
    int id;
    id = report[7:0];
    if (report[13:8] != 6'd0 || (report[15:14] != REPORT_ABORT && report[15:14] != REPORT_COMMIT)) begin
      fail($sformatf("report %h is malformed", report));
    end else if (!task_live[id] || task_reported[id] || (task_begun[id] && !task_started[id])) begin
      fail($sformatf("report %h for a task that is not running", report));
    end else if (report[15:14] == REPORT_COMMIT && !task_commit_sent[id]) begin
      fail($sformatf("commit report %h with no commit", report));
    end else begin
      task_reported[id] = 1'b1;
      if (task_commit_sent[id]) commit_in_flight = 1'b0;
      release_task(id);
    end
  endtask

  // 32 lines: four banks, four sets in each, two lines in each set
  function automatic logic [36:0] traffic_line();
    int pick;
    pick = random(32);
    return 37'(pick % 4) | (37'((pick / 4) % 4) << 2) | (37'(pick / 16) << 10);
  endfunction

  // drivers, all acting on the falling edge

  task automatic send(input int port, input logic [2:0] op, input logic [7:0] task_id, input logic [31:0] timestamp,
                      input logic [36:0] line);
    int tag;
    int waited;
    tag = -1;
    waited = 0;
    while (tag < 0) begin
      for (int k = 0; k < 16; k++) begin
        if (tag < 0 && !tag_busy[port][(tag_next[port] + k) % 16]) tag = (tag_next[port] + k) % 16;
      end
      if (tag < 0) begin
        core_req_valid[port] = 1'b0;
        @(negedge clk);
        waited++;
        if (waited > TIMEOUT) begin
          fail($sformatf("no free tag on port %0d", port));
          return;
        end
      end
    end
    tag_next[port] = (tag + 1) % 16;
    tag_busy[port][tag] = 1'b1;
    tag_task[port][tag] = task_id;
    tag_op[port][tag] = op;
    task_outstanding[task_id]++;
    core_req_valid[port] = 1'b1;
    core_req_data[84 * port +: 84] = {op, 4'(tag), task_id, timestamp, line};
    waited = 0;
    while (core_req_ready[port] !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("port %0d not ready for %0d cycles", port, TIMEOUT));
        return;
      end
    end
    @(negedge clk);
    requests_sent[port]++;
  endtask

  // One task at a time per port, with 2 to 10 accesses sent back to back, so that some tasks
  // overflow their log. Each port has its own IDs.
  task automatic port_driver(input int port);
    int id;
    int slot;
    int accesses;
    int waited;
    logic [31:0] timestamp;
    drivers_running++;
    slot = 0;
    @(negedge clk);
    while (!traffic_stop) begin
      id = -1;
      waited = 0;
      while (id < 0 && waited < TIMEOUT) begin
        for (int k = 0; k < PORT_TASKS; k++) begin
          if (id < 0 && !task_live[16 + PORT_TASKS * port + (slot + k) % PORT_TASKS]) begin
            id = 16 + PORT_TASKS * port + (slot + k) % PORT_TASKS;
          end
        end
        if (id < 0) begin
          @(negedge clk);
          waited++;
        end
      end
      if (id < 0) begin
        fail($sformatf("no free task ID on port %0d", port));
        break;
      end
      slot++;
      task_live[id] = 1'b1;
      task_begun[id] = 1'b0;
      task_started[id] = 1'b0;
      task_reported[id] = 1'b0;
      task_finished[id] = 1'b0;
      task_commit_sent[id] = 1'b0;
      timestamp = next_timestamp;
      next_timestamp++;
      order_list[order_tail % ORDER_SIZE] = id;
      order_tail++;

      send(port, OP_BEGIN, 8'(id), timestamp, 37'd0);
      accesses = 2 + random(9);
      for (int i = 0; i < accesses; i++) begin
        send(port, random(3) == 0 ? OP_WRITE : OP_READ, 8'(id), timestamp, traffic_line());
      end
      core_req_valid[port] = 1'b0;

      waited = 0;
      while (task_outstanding[id] != 0 && waited < TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
      if (task_outstanding[id] != 0) fail($sformatf("task %0d on port %0d is missing %0d verdicts", id, port, task_outstanding[id]));
      task_finished[id] = 1'b1;
      release_task(id);
      repeat (random(40)) @(negedge clk);
    end
    core_req_valid[port] = 1'b0;
    drivers_running--;
  endtask

  task automatic commit(input bit now, input logic [7:0] id);
    int waited;
    if (!now) @(negedge clk);
    task_commit_id = id;
    task_commit_valid = 1'b1;
    waited = 0;
    while (task_commit_ready !== 1'b1 && waited < CLEAR_LIMIT + TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (task_commit_ready !== 1'b1) fail($sformatf("commit of task %0d not taken", id));
    @(negedge clk);
    task_commit_valid = 1'b0;
  endtask

  // Commits in timestamp order, each once its task has every verdict and every earlier task
  // has its report.
  task automatic task_unit();
    int id;
    int waited;
    task_unit_running = 1'b1;
    @(negedge clk);
    forever begin
      if (order_head == order_tail) begin
        if (traffic_stop && drivers_running == 0) break;
        @(negedge clk);
      end else begin
        id = order_list[order_head % ORDER_SIZE];
        waited = 0;
        while ((!task_begun[id] || (task_started[id] && !task_reported[id] && !task_finished[id])) && waited < DRAIN_TIMEOUT) begin
          @(negedge clk);
          waited++;
        end
        if (task_started[id] && !task_reported[id] && task_finished[id]) begin
          task_commit_sent[id] = 1'b1;
          commit_in_flight = 1'b1;
          commit(1'b0, 8'(id));
          waited = 0;
          while (!task_reported[id] && waited < DRAIN_TIMEOUT) begin
            @(negedge clk);
            waited++;
          end
        end
        if (!task_begun[id] || (task_started[id] && !task_reported[id])) fail($sformatf("task %0d has no report", id));
        order_head++;
      end
    end
    task_unit_running = 1'b0;
  endtask

  // register master

  bit register_busy = 1'b0;
  bit register_master_running = 1'b0;
  bit register_stop = 1'b0;
  bit register_refused = 1'b0;
  event register_started;

  task automatic register(input bit now, input bit write, input logic [3:0] address, input logic [31:0] data,
                          input logic expected_error, output logic [31:0] value, output realtime acknowledged);
    int waited;
    register_busy = 1'b1;
    if (!now) @(negedge reg_clk);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b before the request for address %0d", reg_ack, address));
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    -> register_started;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    value = reg_rdata;
    acknowledged = $realtime - REG_HIGH;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %0d", address));
    end else begin
      if (expected_error !== 1'bx && reg_error !== expected_error) begin
        fail($sformatf("reg_error %b for address %0d, write %b", reg_error, address, write));
      end
      if (reg_error === 1'b1 && reg_rdata !== 32'd0) fail($sformatf("reg_rdata %h with reg_error", reg_rdata));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) fail("reg_ack does not fall");
    register_busy = 1'b0;
  endtask

  // A read that rst_n interrupts acts on the state after the reset. It reads 0, apart from
  // the initialised bit of STATUS, because no traffic follows that reset before the read is
  // done. A reg_ack that rises less than two reg_clk cycles and four clk cycles after rst_n
  // falls may still carry the result from before the reset, because its acknowledge can have
  // been in the synchronizer when the reset cleared the clk side.
  task automatic register_master();
    logic [31:0] value;
    realtime acknowledged;
    bit write;
    logic [3:0] address;
    logic expected_error;
    register_master_running = 1'b1;
    while (!register_stop) begin
      case (random(6))
        0: {write, address, expected_error} = {1'b0, REG_STATUS, 1'b0};
        1: {write, address, expected_error} = {1'b0, REG_ABORT_COUNT, 1'b0};
        2: {write, address, expected_error} = {1'b0, REG_CONFLICT_COUNT, 1'b0};
        3: {write, address, expected_error} = {1'b1, REG_HASH_CTRL, 1'bx};
        4: {write, address, expected_error} = {1'b0, REG_UNUSED, 1'b1};
        default: {write, address, expected_error} = {1'b1, REG_STATUS, 1'b1};
      endcase
      register_refused = expected_error === 1'b1;
      register(1'b0, write, address, 0, expected_error, value, acknowledged);
      if (core_fall_time >= 0.0 && acknowledged >= core_fall_time + 2 * REG_PERIOD + 4 * CLK_PERIOD && !write &&
          address != REG_UNUSED && value[9:0] !== 10'd0) begin
        fail($sformatf("read of address %0d after rst_n gave %h", address, value));
      end
      repeat (random(3)) @(negedge reg_clk);
    end
    register_master_running = 1'b0;
  endtask

  // traffic threads, stopped by disabling their loop bodies

  bit core_traffic_on = 1'b0;
  bit register_traffic_on = 1'b0;

  for (genvar p = 0; p < 4; p++) begin : g_driver
    initial forever begin : run
      wait (core_traffic_on);
      port_driver(p);
      wait (!core_traffic_on);
    end
  end

  initial forever begin : task_unit_run
    wait (core_traffic_on);
    task_unit();
    wait (!core_traffic_on);
  end

  initial forever begin : register_run
    wait (register_traffic_on);
    register_master();
    wait (!register_traffic_on);
  end

  always @(negedge clk) begin
    if (mode == MODE_TRAFFIC) task_report_ready = random(4) != 0;
  end

  // Any thread still running is stopped first, and every thread starts again from its loop.
  task automatic start_traffic();
    kill_core_traffic();
    kill_register_traffic();
    traffic_clear();
    traffic_stop = 1'b0;
    register_stop = 1'b0;
    core_fall_time = -1.0;
    mode = MODE_TRAFFIC;
    core_traffic_on = 1'b1;
    register_traffic_on = 1'b1;
  endtask

  task automatic kill_core_traffic();
    mode = MODE_DISCARD;
    core_traffic_on = 1'b0;
    disable g_driver[0].run;
    disable g_driver[1].run;
    disable g_driver[2].run;
    disable g_driver[3].run;
    disable task_unit_run;
  endtask

  task automatic kill_register_traffic();
    register_traffic_on = 1'b0;
    disable register_run;
    register_busy = 1'b0;
    register_master_running = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic drain_core_traffic();
    int waited;
    traffic_stop = 1'b1;
    waited = 0;
    while ((drivers_running != 0 || task_unit_running) && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (drivers_running != 0 || task_unit_running) fail("traffic does not drain");
    for (int id = 0; id < 256; id++) begin
      if (task_live[id]) fail($sformatf("task %0d still live after the traffic", id));
    end
    for (int port = 0; port < 4; port++) begin
      if (requests_sent[port] != requests_answered[port]) begin
        fail($sformatf("port %0d: %0d requests, %0d verdicts", port, requests_sent[port], requests_answered[port]));
      end
    end
    core_traffic_on = 1'b0;
  endtask

  // resets at their minimum length

  task automatic core_reset();
    rst_n = 1'b0;
    core_fall_time = $realtime;
    #(RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    core_armed = 1'b1;
    armed = core_armed && reg_armed;
  endtask

  task automatic register_reset();
    reg_rst_n = 1'b0;
    #(RESET_CYCLES * REG_PERIOD);
    reg_rst_n = 1'b1;
    reg_armed = 1'b1;
    armed = core_armed && reg_armed;
  endtask

  // The cores and the task unit are reset with the block, so their requests end at its release.
  task automatic release_core_inputs();
    core_req_valid = '0;
    core_req_data = '0;
    task_commit_valid = 1'b0;
    task_commit_id = '0;
    task_report_ready = 1'b1;
  endtask

  // An access in the first reg_clk cycle after reg_rst_n, alternately refused and accepted
  task automatic first_register_access(input int round);
    logic [31:0] value;
    realtime acknowledged;
    if (round % 2 == 0) begin
      register(1'b1, 1'b0, REG_UNUSED, 0, 1'b1, value, acknowledged);
    end else begin
      register(1'b1, 1'b0, REG_HASH_CTRL, 0, 1'b0, value, acknowledged);
      if (value !== 32'd0) fail($sformatf("HASH_CTRL read %h after reg_rst_n", value));
    end
  endtask

  // directed sequence: a conflict, a refusal at the port, an abort cascaded to a child and a commit

  int directed_tag = 0;

  task automatic request(input bit now, input int port, input logic [2:0] op, input logic [7:0] task_id,
                         input logic [31:0] timestamp, input logic [36:0] line, input logic [3:0] status,
                         input logic [7:0] other);
    int waited;
    logic [3:0] tag;
    logic [15:0] verdict;
    tag = 4'(directed_tag);
    directed_tag++;
    if (!now) @(negedge clk);
    core_req_valid[port] = 1'b1;
    core_req_data[84 * port +: 84] = {op, tag, task_id, timestamp, line};
    waited = 0;
    while (core_req_ready[port] !== 1'b1 && waited < CLEAR_LIMIT + TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (core_req_ready[port] !== 1'b1) begin
      fail($sformatf("port %0d never ready for op %0d task %0d", port, op, task_id));
      return;
    end
    @(negedge clk);
    core_req_valid[port] = 1'b0;
    core_req_data[84 * port +: 84] = '0;
    waited = 0;
    while (verdict_taken[port] == verdict_count[port] && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (verdict_taken[port] == verdict_count[port]) begin
      fail($sformatf("no verdict on port %0d for op %0d task %0d", port, op, task_id));
    end else begin
      verdict = verdict_log[port][verdict_taken[port]];
      verdict_taken[port]++;
      if (verdict !== {tag, status, other}) begin
        fail($sformatf("port %0d op %0d task %0d: verdict %h, expected %h", port, op, task_id, verdict, {tag, status, other}));
      end
    end
  endtask

  task automatic expect_report(input logic [1:0] kind, input logic [7:0] task_id);
    int waited;
    waited = 0;
    while (report_taken == report_count && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (report_taken == report_count) begin
      fail($sformatf("no report for task %0d", task_id));
    end else begin
      if (report_log[report_taken] !== {kind, 6'd0, task_id}) begin
        fail($sformatf("report %h, expected %h", report_log[report_taken], {kind, 6'd0, task_id}));
      end
      report_taken++;
    end
  endtask

  task automatic clear_logs();
    for (int port = 0; port < 4; port++) begin
      verdict_count[port] = 0;
      verdict_taken[port] = 0;
    end
    report_count = 0;
    report_taken = 0;
    mode = MODE_DIRECTED;
    task_report_ready = 1'b1;
  endtask

  task automatic check_logs();
    for (int port = 0; port < 4; port++) begin
      if (verdict_count[port] != verdict_taken[port]) begin
        fail($sformatf("port %0d: %0d verdicts not asked for", port, verdict_count[port] - verdict_taken[port]));
      end
    end
    if (report_count != report_taken) fail($sformatf("%0d reports not asked for", report_count - report_taken));
  endtask

  task automatic directed(input bit cleared);
    logic [31:0] base;
    logic [31:0] value;
    logic [31:0] aborts;
    logic [31:0] commits;
    logic [31:0] conflicts;
    realtime acknowledged;
    base = next_timestamp;
    next_timestamp += 100;
    clear_logs();
    aborts = 0;
    commits = 0;
    conflicts = 0;

    // the register counters go on from before a reset of reg_clk alone
    if (!cleared) begin
      register(1'b0, 1'b0, REG_ABORT_COUNT, 0, 1'b0, aborts, acknowledged);
      register(1'b0, 1'b0, REG_COMMIT_COUNT, 0, 1'b0, commits, acknowledged);
      register(1'b0, 1'b0, REG_CONFLICT_COUNT, 0, 1'b0, conflicts, acknowledged);
    end

    // After rst_n the first begin and a commit of an idle task are offered in the first cycle.
    // The commit is dropped and gets no report.
    if (cleared) begin
      fork
        request(1'b1, 0, OP_BEGIN, 8'd1, base + 10, 37'd0, STATUS_GRANTED, 8'd0);
        commit(1'b1, 8'd200);
      join
    end else begin
      request(1'b0, 0, OP_BEGIN, 8'd1, base + 10, 37'd0, STATUS_GRANTED, 8'd0);
    end
    request(1'b0, 1, OP_BEGIN, 8'd2, base + 5, 37'd0, STATUS_GRANTED, 8'd0);
    request(1'b0, 2, OP_BEGIN, 8'd3, base + 12, 37'h101, STATUS_GRANTED, 8'd0);
    request(1'b0, 0, OP_READ, 8'd1, base + 10, 37'h400, STATUS_GRANTED, 8'd0);
    request(1'b0, 2, OP_NSREAD, 8'd9, base + 1, 37'h401, STATUS_ERROR, 8'd0);
    request(1'b0, 3, 3'd6, 8'd3, base + 1, 37'h402, STATUS_ERROR, 8'd0);
    task_report_ready = 1'b0;
    request(1'b0, 1, OP_WRITE, 8'd2, base + 5, 37'h400, STATUS_GRANTED_ABORTED, 8'd1);
    repeat (60) @(negedge clk);
    if (task_report_valid !== 1'b1) fail("abort report not held while task_report_ready is 0");
    task_report_ready = 1'b1;
    expect_report(REPORT_ABORT, 8'd1);
    expect_report(REPORT_ABORT, 8'd3);
    commit(1'b0, 8'd2);
    expect_report(REPORT_COMMIT, 8'd2);

    // registers, once the master and any access after reg_rst_n are done
    while (register_busy || register_master_running) @(negedge reg_clk);
    register_traffic_on = 1'b0;
    register(1'b0, 1'b0, REG_STATUS, 0, 1'b0, value, acknowledged);
    if (value !== 32'h400) fail($sformatf("STATUS %h when idle", value));
    register(1'b0, 1'b1, REG_HASH_CTRL, 0, 1'b0, value, acknowledged);
    register(1'b0, 1'b0, REG_ABORT_COUNT, 0, 1'b0, value, acknowledged);
    if (value !== aborts + 2) fail($sformatf("ABORT_COUNT %0d, expected %0d", value, aborts + 2));
    register(1'b0, 1'b0, REG_COMMIT_COUNT, 0, 1'b0, value, acknowledged);
    if (value !== commits + 1) fail($sformatf("COMMIT_COUNT %0d, expected %0d", value, commits + 1));
    register(1'b0, 1'b0, REG_CONFLICT_COUNT, 0, 1'b0, value, acknowledged);
    if (value !== conflicts + 1) fail($sformatf("CONFLICT_COUNT %0d, expected %0d", value, conflicts + 1));
    register(1'b0, 1'b0, REG_UNUSED, 0, 1'b1, value, acknowledged);

    repeat (20) @(negedge clk);
    check_logs();
  endtask

  // After a reset of clk, the first begin and a commit of an idle task are offered in the first
  // cycle, and the task then records a line and commits. The commit of the idle task is
  // dropped and gets no report. The traffic that follows checks the rest.
  task automatic resume();
    logic [31:0] base;
    base = next_timestamp;
    next_timestamp += 100;
    clear_logs();
    fork
      request(1'b1, 0, OP_BEGIN, 8'd1, base, 37'd0, STATUS_GRANTED, 8'd0);
      commit(1'b1, 8'd200);
    join
    request(1'b0, 0, OP_READ, 8'd1, base, 37'h400, STATUS_GRANTED, 8'd0);
    commit(1'b0, 8'd1);
    expect_report(REPORT_COMMIT, 8'd1);
    repeat (10) @(negedge clk);
    check_logs();
    while (register_busy || register_master_running) @(negedge reg_clk);
  endtask

  // what each reset met

  string kind_name [3] = '{"rst_n", "reg_rst_n", "rst_n and reg_rst_n"};
  int resets [3];
  int with_requests [3];
  int with_commit [3];
  int with_report [3];
  int with_register [3];

  task automatic note_reset(input int kind, input int round);
    int requests;
    bit commit_seen;
    bit report_seen;
    bit register_seen;
    requests = 0;
    for (int port = 0; port < 4; port++) requests += requests_sent[port] - requests_answered[port];
    commit_seen = task_commit_valid === 1'b1 || commit_in_flight;
    report_seen = task_report_valid === 1'b1 || dut.walking === 1'b1;
    register_seen = reg_req === 1'b1 || reg_ack === 1'b1;
    resets[kind]++;
    if (requests > 0 || core_req_valid != 4'h0) with_requests[kind]++;
    if (commit_seen) with_commit[kind]++;
    if (report_seen) with_report[kind]++;
    if (register_seen) with_register[kind]++;
    $display("RESET %s at %0t in cycle %0d of an access to address %0d: %0d requests waiting for a verdict, commit %0s, report %0s, register access %0s",
             kind_name[kind], $realtime, round, reg_addr, requests, commit_seen ? "in flight" : "idle",
             report_seen ? "in flight" : "idle", register_seen ? "in flight" : "idle");
  endtask

  // main sequence

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));

    // power-up: both resets from time zero
    fork
      begin
        register_reset();
        first_register_access(0);
      end
      begin
        core_reset();
        release_core_inputs();
        fork
          begin
            repeat (4) @(posedge clk);
            state_armed = 1'b1;
          end
        join_none
        directed(1'b1);
      end
    join

    // Each reset alone and both together, landing in every reg_clk cycle of a register access
    // and, from one round to the next, in every clk cycle of the reg_clk period. A refused
    // access shows a wrong outcome in reg_error, and a read one in reg_rdata. The traffic goes
    // on through a reset of reg_clk alone. The last round runs the whole directed sequence.
    start_traffic();
    for (int round = 0; round < REG_OFFSETS; round++) begin
      for (int kind = 0; kind < 3; kind++) begin
        bit last;
        last = round == REG_OFFSETS - 1;
        repeat (20 + random(60)) @(negedge clk);
        // alternately an access that is refused and one that is not
        forever begin
          @(register_started);
          if (register_refused == (round % 2 == 0)) break;
        end
        repeat (round) @(negedge reg_clk);
        #(((3 * round) % 8) * CLK_PERIOD);
        note_reset(kind, round);

        case (kind)
          RESET_CORE: begin
            kill_core_traffic();
            register_stop = 1'b1;
            core_reset();
            release_core_inputs();
            if (last) directed(1'b1);
            else resume();
            start_traffic();
          end
          RESET_REGISTER: begin
            kill_register_traffic();
            register_reset();
            first_register_access(round);
            if (last) begin
              drain_core_traffic();
              directed(1'b0);
              start_traffic();
            end else begin
              register_stop = 1'b0;
              register_traffic_on = 1'b1;
            end
          end
          RESET_BOTH: begin
            kill_core_traffic();
            kill_register_traffic();
            fork
              begin
                register_reset();
                first_register_access(round);
              end
              begin
                core_reset();
                release_core_inputs();
                if (last) directed(1'b1);
                else resume();
              end
            join
            if (!last) start_traffic();
          end
        endcase
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      $display("FOUR-STATE %s: %0d resets, with requests in flight at %0d, a commit at %0d, a report or walk at %0d, a register access at %0d",
               kind_name[kind], resets[kind], with_requests[kind], with_commit[kind], with_report[kind], with_register[kind]);
      if (with_requests[kind] == 0 || with_commit[kind] == 0 || with_report[kind] == 0 || with_register[kind] == 0) begin
        fail($sformatf("the traffic was idle at every %s reset in some respect", kind_name[kind]));
      end
    end
    $display("FOUR-STATE clearing after rst_n: %0d clk cycles at most", clear_worst);

    if (errors == 0) begin
      $display("FOUR-STATE PASS: no unknown control output or state after %0d resets (%0d verdicts, %0d reports)",
               1 + resets[0] + resets[1] + resets[2], verdicts, reports);
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown, missing or wrong values after %0d resets (%0d verdicts, %0d reports)",
               errors, 1 + resets[0] + resets[1] + resets[2], verdicts, reports);
    end
    $finish;
  end

  initial begin
    #60000;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule

// Conflict detection unit: four core ports, crossbar, four banks, task table, abort walker and register port.
// Requests are checked at their port and sent through the crossbar to the
// bank of their line. Verdicts come back through the crossbar to a queue per
// port. The task table handles begins and the access log, and the abort
// walker cascades aborts and commits into rollback and clear probes.
module cdu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [3:0]   core_req_valid,
  output logic [3:0]   core_req_ready,
  input  logic [335:0] core_req_data,
  output logic [3:0]   core_verdict_valid,
  output logic [63:0]  core_verdict_data,

  input  logic         task_commit_valid,
  output logic         task_commit_ready,
  input  logic [7:0]   task_commit_id,
  output logic         task_report_valid,
  input  logic         task_report_ready,
  output logic [15:0]  task_report_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         scan_en,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  // Same value as the default of cdu_bank, which is never overridden.
  localparam int REQ_QUEUE_DEPTH = 8;
  localparam int PORT_QUEUE_DEPTH = 8;
  localparam int VERDICT_DEPTH = 4;

  // resets
  logic rst_sync_n;
  logic reset;
  logic bank_rst_n;
  logic reg_rst_sync_n;
  logic reg_reset;

  cdu_sync u_rst_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(rst_sync_n)
  );

  cdu_sync u_reg_rst_sync (
    .clk(reg_clk),
    .async_in(reg_rst_n),
    .sync_out(reg_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    reset <= !rst_sync_n;
    bank_rst_n <= rst_sync_n;
  end

  // The register side is small, so its reset needs no fan-out register and
  // reg_ack falls one cycle sooner.
  assign reg_reset = !reg_rst_sync_n;

  // banks
  logic [3:0]        bank_lookup_valid;
  logic [3:0][1:0]   bank_lookup_port;
  logic [3:0]        bank_lookup_write;
  logic [3:0]        bank_lookup_nonspec;
  logic [3:0][3:0]   bank_lookup_tag;
  logic [3:0][7:0]   bank_lookup_task;
  logic [3:0][31:0]  bank_lookup_timestamp;
  logic [3:0][34:0]  bank_lookup_line;
  logic [3:0]        bank_lookup_epoch;
  logic [3:0][3:0]   bank_lookup_credit;
  logic [3:0]        bank_probe_valid;
  logic [3:0]        bank_probe_rollback;
  logic [3:0][7:0]   bank_probe_task;
  logic [3:0][31:0]  bank_probe_timestamp;
  logic [3:0][34:0]  bank_probe_line;
  logic [3:0]        bank_probe_credit;
  logic [3:0]        bank_verdict_valid;
  logic [3:0][1:0]   bank_verdict_port;
  logic [3:0][3:0]   bank_verdict_tag;
  logic [3:0][3:0]   bank_verdict_status;
  logic [3:0][7:0]   bank_verdict_other;
  logic [3:0]        bank_verdict_first;
  logic [3:0][7:0]   bank_verdict_task;
  logic [3:0][34:0]  bank_verdict_line;
  logic [3:0]        bank_verdict_epoch;
  logic [3:0]        bank_probe_done;
  logic [3:0][2:0]   bank_victim_valid;
  logic [3:0][23:0]  bank_victim_task;
  logic [3:0]        bank_ready;

  cdu_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .lookup_valid(bank_lookup_valid[0]),
    .lookup_port(bank_lookup_port[0]),
    .lookup_write(bank_lookup_write[0]),
    .lookup_nonspec(bank_lookup_nonspec[0]),
    .lookup_tag(bank_lookup_tag[0]),
    .lookup_task(bank_lookup_task[0]),
    .lookup_timestamp(bank_lookup_timestamp[0]),
    .lookup_line(bank_lookup_line[0]),
    .lookup_epoch(bank_lookup_epoch[0]),
    .lookup_credit(bank_lookup_credit[0]),
    .probe_valid(bank_probe_valid[0]),
    .probe_rollback(bank_probe_rollback[0]),
    .probe_task(bank_probe_task[0]),
    .probe_timestamp(bank_probe_timestamp[0]),
    .probe_line(bank_probe_line[0]),
    .probe_credit(bank_probe_credit[0]),
    .verdict_valid(bank_verdict_valid[0]),
    .verdict_port(bank_verdict_port[0]),
    .verdict_tag(bank_verdict_tag[0]),
    .verdict_status(bank_verdict_status[0]),
    .verdict_other(bank_verdict_other[0]),
    .verdict_first(bank_verdict_first[0]),
    .verdict_task(bank_verdict_task[0]),
    .verdict_line(bank_verdict_line[0]),
    .verdict_epoch(bank_verdict_epoch[0]),
    .probe_done(bank_probe_done[0]),
    .victim_valid(bank_victim_valid[0]),
    .victim_task(bank_victim_task[0]),
    .ready(bank_ready[0])
  );

  cdu_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .lookup_valid(bank_lookup_valid[1]),
    .lookup_port(bank_lookup_port[1]),
    .lookup_write(bank_lookup_write[1]),
    .lookup_nonspec(bank_lookup_nonspec[1]),
    .lookup_tag(bank_lookup_tag[1]),
    .lookup_task(bank_lookup_task[1]),
    .lookup_timestamp(bank_lookup_timestamp[1]),
    .lookup_line(bank_lookup_line[1]),
    .lookup_epoch(bank_lookup_epoch[1]),
    .lookup_credit(bank_lookup_credit[1]),
    .probe_valid(bank_probe_valid[1]),
    .probe_rollback(bank_probe_rollback[1]),
    .probe_task(bank_probe_task[1]),
    .probe_timestamp(bank_probe_timestamp[1]),
    .probe_line(bank_probe_line[1]),
    .probe_credit(bank_probe_credit[1]),
    .verdict_valid(bank_verdict_valid[1]),
    .verdict_port(bank_verdict_port[1]),
    .verdict_tag(bank_verdict_tag[1]),
    .verdict_status(bank_verdict_status[1]),
    .verdict_other(bank_verdict_other[1]),
    .verdict_first(bank_verdict_first[1]),
    .verdict_task(bank_verdict_task[1]),
    .verdict_line(bank_verdict_line[1]),
    .verdict_epoch(bank_verdict_epoch[1]),
    .probe_done(bank_probe_done[1]),
    .victim_valid(bank_victim_valid[1]),
    .victim_task(bank_victim_task[1]),
    .ready(bank_ready[1])
  );

  cdu_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .lookup_valid(bank_lookup_valid[2]),
    .lookup_port(bank_lookup_port[2]),
    .lookup_write(bank_lookup_write[2]),
    .lookup_nonspec(bank_lookup_nonspec[2]),
    .lookup_tag(bank_lookup_tag[2]),
    .lookup_task(bank_lookup_task[2]),
    .lookup_timestamp(bank_lookup_timestamp[2]),
    .lookup_line(bank_lookup_line[2]),
    .lookup_epoch(bank_lookup_epoch[2]),
    .lookup_credit(bank_lookup_credit[2]),
    .probe_valid(bank_probe_valid[2]),
    .probe_rollback(bank_probe_rollback[2]),
    .probe_task(bank_probe_task[2]),
    .probe_timestamp(bank_probe_timestamp[2]),
    .probe_line(bank_probe_line[2]),
    .probe_credit(bank_probe_credit[2]),
    .verdict_valid(bank_verdict_valid[2]),
    .verdict_port(bank_verdict_port[2]),
    .verdict_tag(bank_verdict_tag[2]),
    .verdict_status(bank_verdict_status[2]),
    .verdict_other(bank_verdict_other[2]),
    .verdict_first(bank_verdict_first[2]),
    .verdict_task(bank_verdict_task[2]),
    .verdict_line(bank_verdict_line[2]),
    .verdict_epoch(bank_verdict_epoch[2]),
    .probe_done(bank_probe_done[2]),
    .victim_valid(bank_victim_valid[2]),
    .victim_task(bank_victim_task[2]),
    .ready(bank_ready[2])
  );

  cdu_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .lookup_valid(bank_lookup_valid[3]),
    .lookup_port(bank_lookup_port[3]),
    .lookup_write(bank_lookup_write[3]),
    .lookup_nonspec(bank_lookup_nonspec[3]),
    .lookup_tag(bank_lookup_tag[3]),
    .lookup_task(bank_lookup_task[3]),
    .lookup_timestamp(bank_lookup_timestamp[3]),
    .lookup_line(bank_lookup_line[3]),
    .lookup_epoch(bank_lookup_epoch[3]),
    .lookup_credit(bank_lookup_credit[3]),
    .probe_valid(bank_probe_valid[3]),
    .probe_rollback(bank_probe_rollback[3]),
    .probe_task(bank_probe_task[3]),
    .probe_timestamp(bank_probe_timestamp[3]),
    .probe_line(bank_probe_line[3]),
    .probe_credit(bank_probe_credit[3]),
    .verdict_valid(bank_verdict_valid[3]),
    .verdict_port(bank_verdict_port[3]),
    .verdict_tag(bank_verdict_tag[3]),
    .verdict_status(bank_verdict_status[3]),
    .verdict_other(bank_verdict_other[3]),
    .verdict_first(bank_verdict_first[3]),
    .verdict_task(bank_verdict_task[3]),
    .verdict_line(bank_verdict_line[3]),
    .verdict_epoch(bank_verdict_epoch[3]),
    .probe_done(bank_probe_done[3]),
    .victim_valid(bank_victim_valid[3]),
    .victim_task(bank_victim_task[3]),
    .ready(bank_ready[3])
  );

  // The top chains are stitched by the flow, which is the only reader of these scan inputs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in = scan_in[10:8];

  // HASH_CTRL bits 31:13 are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] unused_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_wdata = reg_wdata[31:13];
  assign scan_out[10:8] = 3'b000;

  // initialisation done once every bank has swept its memories
  logic init_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_done <= 1'b0;
    end else begin
      init_done <= bank_ready == 4'b1111;
    end
  end

  // shared state
  logic         walking;
  logic [7:0]   walk_task;
  logic [7:0]   walker_task;
  logic         walker_free;
  logic [12:0]  hash_ctrl;
  logic         epoch;
  logic [255:0] task_running;
  logic [255:0] task_aborting;
  logic [8:0]   live_count;

  // core ports
  logic [3:0]        head_lookup;
  logic [3:0]        head_running;
  logic [3:0]        head_begin;
  logic [3:0][1:0]   head_bank;
  logic [3:0]        head_write;
  logic [3:0]        head_nonspec;
  logic [3:0][3:0]   head_tag;
  logic [3:0][7:0]   head_task;
  logic [3:0][31:0]  head_timestamp;
  logic [3:0][36:0]  head_line;
  logic [3:0][34:0]  head_bank_line;
  logic [3:0][8:0]   head_parent;
  logic [3:0]        lookup_grant;
  logic [3:0]        begin_grant;
  logic [3:0]        port_outstanding;
  logic              begin_verdict_valid;
  logic              append_verdict_valid;
  logic [1:0]        append_verdict_port;
  logic [15:0]       append_verdict_data;
  logic [1:0]        begin_verdict_port;
  logic [15:0]       begin_verdict_data;
  logic [3:0]        verdict_valid;
  logic [3:0][1:0]   verdict_port;
  logic [3:0][15:0]  verdict_data;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [3:0] port_verdict_valid;

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        port_verdict_valid[b] = verdict_valid[b] && verdict_port[b] == 2'(p);
      end
    end

    cdu_port #(
      .QUEUE_DEPTH(PORT_QUEUE_DEPTH)
    ) u_port (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .init_done(init_done),
      .hash_ctrl(hash_ctrl),
      .core_req_valid(core_req_valid[p]),
      .core_req_ready(core_req_ready[p]),
      .core_req_data(core_req_data[84 * p +: 84]),
      .core_verdict_valid(core_verdict_valid[p]),
      .core_verdict_data(core_verdict_data[16 * p +: 16]),
      .task_running(task_running),
      .task_aborting(task_aborting),
      .task_freed(walker_free),
      .freed_task(walker_task),
      .head_lookup(head_lookup[p]),
      .head_running(head_running[p]),
      .head_begin(head_begin[p]),
      .head_bank(head_bank[p]),
      .head_write(head_write[p]),
      .head_nonspec(head_nonspec[p]),
      .head_tag(head_tag[p]),
      .head_task(head_task[p]),
      .head_timestamp(head_timestamp[p]),
      .head_line(head_line[p]),
      .lookup_grant(lookup_grant[p]),
      .begin_grant(begin_grant[p]),
      .bank_verdict_valid(port_verdict_valid),
      .bank_verdict_data(verdict_data),
      .begin_verdict_valid(begin_verdict_valid && begin_verdict_port == 2'(p)),
      .begin_verdict_data(begin_verdict_data),
      .append_verdict_valid(append_verdict_valid && append_verdict_port == 2'(p)),
      .append_verdict_data(append_verdict_data),
      .outstanding(port_outstanding[p])
    );

    assign head_bank_line[p] = head_line[p][36:2];
    assign head_parent[p] = head_line[p][8:0];
  end

  // crossbar
  logic [3:0]        lookup_sent;
  logic              probe_request;
  logic [1:0]        probe_bank;
  logic              probe_rollback;
  logic [7:0]        probe_task;
  logic [31:0]       probe_timestamp;
  logic [34:0]       probe_line;
  logic              probe_grant;
  logic              probes_idle;
  logic [3:0]        verdict_head_first;
  logic [3:0][7:0]   verdict_head_task;
  logic [3:0][34:0]  verdict_head_line;
  logic [3:0]        verdict_head_epoch;
  logic [3:0][1:0]   verdict_head_port;
  logic [3:0][15:0]  verdict_head_verdict;
  logic [3:0]        append_grant;
  logic [3:0]        append_hold;
  logic [3:0]        verdict_retire_valid;
  logic [3:0]        verdict_retire_epoch;
  logic [11:0]       victim_valid;
  logic [11:0][7:0]  victim_task;

  cdu_crossbar #(
    .REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH),
    .VERDICT_DEPTH(VERDICT_DEPTH)
  ) u_crossbar (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .epoch(epoch),
    .port_lookup(head_lookup),
    .port_running(head_running),
    .port_bank(head_bank),
    .port_write(head_write),
    .port_nonspec(head_nonspec),
    .port_tag(head_tag),
    .port_task(head_task),
    .port_timestamp(head_timestamp),
    .port_line(head_bank_line),
    .port_grant(lookup_grant),
    .lookup_sent(lookup_sent),
    .probe_request(probe_request),
    .probe_bank(probe_bank),
    .probe_rollback(probe_rollback),
    .probe_task(probe_task),
    .probe_timestamp(probe_timestamp),
    .probe_line(probe_line),
    .probe_grant(probe_grant),
    .probes_idle(probes_idle),
    .bank_lookup_valid(bank_lookup_valid),
    .bank_lookup_port(bank_lookup_port),
    .bank_lookup_write(bank_lookup_write),
    .bank_lookup_nonspec(bank_lookup_nonspec),
    .bank_lookup_tag(bank_lookup_tag),
    .bank_lookup_task(bank_lookup_task),
    .bank_lookup_timestamp(bank_lookup_timestamp),
    .bank_lookup_line(bank_lookup_line),
    .bank_lookup_epoch(bank_lookup_epoch),
    .bank_lookup_credit(bank_lookup_credit),
    .bank_probe_valid(bank_probe_valid),
    .bank_probe_rollback(bank_probe_rollback),
    .bank_probe_task(bank_probe_task),
    .bank_probe_timestamp(bank_probe_timestamp),
    .bank_probe_line(bank_probe_line),
    .bank_probe_credit(bank_probe_credit),
    .bank_verdict_valid(bank_verdict_valid),
    .bank_verdict_port(bank_verdict_port),
    .bank_verdict_tag(bank_verdict_tag),
    .bank_verdict_status(bank_verdict_status),
    .bank_verdict_other(bank_verdict_other),
    .bank_verdict_first(bank_verdict_first),
    .bank_verdict_task(bank_verdict_task),
    .bank_verdict_line(bank_verdict_line),
    .bank_verdict_epoch(bank_verdict_epoch),
    .bank_probe_done(bank_probe_done),
    .bank_victim_valid(bank_victim_valid),
    .bank_victim_task(bank_victim_task),
    .head_first(verdict_head_first),
    .head_task(verdict_head_task),
    .head_line(verdict_head_line),
    .head_epoch(verdict_head_epoch),
    .head_port(verdict_head_port),
    .head_verdict(verdict_head_verdict),
    .append_grant(append_grant),
    .append_hold(append_hold),
    .verdict_valid(verdict_valid),
    .verdict_port(verdict_port),
    .verdict_data(verdict_data),
    .retire_valid(verdict_retire_valid),
    .retire_epoch(verdict_retire_epoch),
    .victim_valid(victim_valid),
    .victim_task(victim_task)
  );

  // task table
  logic        begin_started;
  logic [1:0]  begin_retire_valid;
  logic [1:0]  begin_retire_epoch;
  logic        begin_abort_valid;
  logic [7:0]  begin_abort_task;
  logic        append_retire_valid;
  logic        append_retire_epoch;
  logic        overflow_mark_valid;
  logic [7:0]  overflow_mark_task;
  logic        overflow_probe_request;
  logic [1:0]  overflow_probe_bank;
  logic [7:0]  overflow_probe_task;
  logic [31:0] overflow_probe_timestamp;
  logic [34:0] overflow_probe_line;
  logic        overflow_probe_grant;
  logic        overflow_retire_valid;
  logic        overflow_retire_epoch;
  logic        walker_abort_start;
  logic        walker_commit_start;
  logic        walker_count_soon;
  logic        walker_count_read;
  logic [7:0]  walker_count_task;
  logic [3:0]  walker_log_count;
  logic [3:0]  walker_child_count;
  logic        walker_log_read;
  logic [10:0] walker_log_address;
  logic [36:0] log_read_data;
  logic        walker_table_read;
  logic [7:0]  walker_read_task;
  logic        walker_table_grant;
  logic [40:0] table_read_data;
  logic        walker_child_read;
  logic        walker_child_grant;
  logic [63:0] child_read_data;

  cdu_task_table u_task_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .epoch(epoch),
    .task_running(task_running),
    .task_aborting(task_aborting),
    .live_count(live_count),
    .port_begin(head_begin),
    .port_tag(head_tag),
    .port_task(head_task),
    .port_timestamp(head_timestamp),
    .port_parent(head_parent),
    .begin_grant(begin_grant),
    .begin_verdict_valid(begin_verdict_valid),
    .begin_verdict_port(begin_verdict_port),
    .begin_verdict_data(begin_verdict_data),
    .begin_started(begin_started),
    .begin_retire_valid(begin_retire_valid),
    .begin_retire_epoch(begin_retire_epoch),
    .begin_abort_valid(begin_abort_valid),
    .begin_abort_task(begin_abort_task),
    .head_first(verdict_head_first),
    .head_task(verdict_head_task),
    .head_line(verdict_head_line),
    .head_epoch(verdict_head_epoch),
    .head_port(verdict_head_port),
    .head_verdict(verdict_head_verdict),
    .append_grant(append_grant),
    .append_hold(append_hold),
    .append_verdict_valid(append_verdict_valid),
    .append_verdict_port(append_verdict_port),
    .append_verdict_data(append_verdict_data),
    .append_retire_valid(append_retire_valid),
    .append_retire_epoch(append_retire_epoch),
    .overflow_mark_valid(overflow_mark_valid),
    .overflow_mark_task(overflow_mark_task),
    .overflow_probe_request(overflow_probe_request),
    .overflow_probe_bank(overflow_probe_bank),
    .overflow_probe_task(overflow_probe_task),
    .overflow_probe_timestamp(overflow_probe_timestamp),
    .overflow_probe_line(overflow_probe_line),
    .overflow_probe_grant(overflow_probe_grant),
    .overflow_retire_valid(overflow_retire_valid),
    .overflow_retire_epoch(overflow_retire_epoch),
    .walker_task(walker_task),
    .walker_abort_start(walker_abort_start),
    .walker_commit_start(walker_commit_start),
    .walker_free(walker_free),
    .walker_count_soon(walker_count_soon),
    .walker_count_read(walker_count_read),
    .walker_count_task(walker_count_task),
    .walker_log_count(walker_log_count),
    .walker_child_count(walker_child_count),
    .walker_log_read(walker_log_read),
    .walker_log_address(walker_log_address),
    .log_read_data(log_read_data),
    .walker_table_read(walker_table_read),
    .walker_read_task(walker_read_task),
    .walker_table_grant(walker_table_grant),
    .table_read_data(table_read_data),
    .walker_child_read(walker_child_read),
    .walker_child_grant(walker_child_grant),
    .child_read_data(child_read_data)
  );

  // probe source: the overflow rollback goes before the walker
  logic        walker_probe_request;
  logic [1:0]  walker_probe_bank;
  logic        walker_probe_rollback;
  logic [7:0]  walker_probe_task;
  logic [31:0] walker_probe_timestamp;
  logic [34:0] walker_probe_line;
  logic        walker_probe_grant;

  assign probe_request = overflow_probe_request | walker_probe_request;
  assign probe_bank = overflow_probe_request ? overflow_probe_bank : walker_probe_bank;
  assign probe_rollback = overflow_probe_request | walker_probe_rollback;
  assign probe_task = overflow_probe_request ? overflow_probe_task : walker_probe_task;
  assign probe_timestamp = overflow_probe_request ? overflow_probe_timestamp : walker_probe_timestamp;
  assign probe_line = overflow_probe_request ? overflow_probe_line : walker_probe_line;
  assign overflow_probe_grant = overflow_probe_request & probe_grant;
  assign walker_probe_grant = !overflow_probe_request & probe_grant;

  // abort walker
  logic       in_flight;
  logic       abort_done;
  logic       commit_done;
  logic       walker_busy;
  logic [7:0] retire_valid;
  logic [7:0] retire_epoch;

  assign retire_valid = {begin_retire_valid, overflow_retire_valid, append_retire_valid, verdict_retire_valid};
  assign retire_epoch = {begin_retire_epoch, overflow_retire_epoch, append_retire_epoch, verdict_retire_epoch};

  cdu_abort_walker u_abort_walker (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init_done(init_done),
    .task_running(task_running),
    .walker_task(walker_task),
    .walker_abort_start(walker_abort_start),
    .walker_commit_start(walker_commit_start),
    .walker_free(walker_free),
    .walker_count_soon(walker_count_soon),
    .walker_count_read(walker_count_read),
    .walker_count_task(walker_count_task),
    .walker_log_count(walker_log_count),
    .walker_child_count(walker_child_count),
    .victim_valid(victim_valid),
    .victim_task(victim_task),
    .overflow_mark_valid(overflow_mark_valid),
    .overflow_mark_task(overflow_mark_task),
    .begin_abort_valid(begin_abort_valid),
    .begin_abort_task(begin_abort_task),
    .epoch(epoch),
    .lookup_sent(lookup_sent),
    .begin_started(begin_started),
    .retire_valid(retire_valid),
    .retire_epoch(retire_epoch),
    .in_flight(in_flight),
    .walker_log_read(walker_log_read),
    .walker_log_address(walker_log_address),
    .log_read_data(log_read_data),
    .walker_table_read(walker_table_read),
    .walker_read_task(walker_read_task),
    .walker_table_grant(walker_table_grant),
    .table_read_data(table_read_data),
    .walker_child_read(walker_child_read),
    .walker_child_grant(walker_child_grant),
    .child_read_data(child_read_data),
    .probe_request(walker_probe_request),
    .probe_bank(walker_probe_bank),
    .probe_rollback(walker_probe_rollback),
    .probe_task(walker_probe_task),
    .probe_timestamp(walker_probe_timestamp),
    .probe_line(walker_probe_line),
    .probe_grant(walker_probe_grant),
    .probes_idle(probes_idle),
    .task_commit_valid(task_commit_valid),
    .task_commit_ready(task_commit_ready),
    .task_commit_id(task_commit_id),
    .task_report_valid(task_report_valid),
    .task_report_ready(task_report_ready),
    .task_report_data(task_report_data),
    .abort_done(abort_done),
    .commit_done(commit_done),
    .walking(walking),
    .walk_task(walk_task),
    .busy(walker_busy)
  );

  // A hash change is refused while anything could have been recorded under the old hash.
  logic hash_busy;

  assign hash_busy = live_count != 9'd0 || port_outstanding != 4'd0 || in_flight || !probes_idle || walker_busy;

  // register port
  cdu_reg_port u_reg_port (
    .clk(clk),
    .reset(reset),
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[12:0]),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .init_done(init_done),
    .live_count(live_count),
    .walker_busy(walker_busy),
    .hash_busy(hash_busy),
    .abort_done(abort_done),
    .commit_done(commit_done),
    .verdict_valid(core_verdict_valid),
    .verdict_data(core_verdict_data),
    .hash_ctrl(hash_ctrl)
  );

endmodule

// Bank partition of the conflict detection unit, two ways of 256 sets with their lookup pipeline
module cdu_bank #(
  parameter int REQ_QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        lookup_valid,
  input  logic [1:0]  lookup_port,
  input  logic        lookup_write,
  input  logic        lookup_nonspec,
  input  logic [3:0]  lookup_tag,
  input  logic [7:0]  lookup_task,
  input  logic [31:0] lookup_timestamp,
  input  logic [34:0] lookup_line,
  input  logic        lookup_epoch,
  output logic [3:0]  lookup_credit,

  input  logic        probe_valid,
  input  logic        probe_rollback,
  input  logic [7:0]  probe_task,
  input  logic [31:0] probe_timestamp,
  input  logic [34:0] probe_line,
  output logic        probe_credit,

  output logic        verdict_valid,
  output logic [1:0]  verdict_port,
  output logic [3:0]  verdict_tag,
  output logic [3:0]  verdict_status,
  output logic [7:0]  verdict_other,
  output logic        verdict_first,
  output logic [7:0]  verdict_task,
  output logic [34:0] verdict_line,
  output logic        verdict_epoch,

  output logic        probe_done,
  output logic [2:0]  victim_valid,
  output logic [23:0] victim_task,

  output logic        ready
);

  // Scan chains are stitched by the flow after placement.
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 2'b00;

  // input queues
  logic [3:0]       core_pending;
  logic [3:0][81:0] core_head;
  logic [3:0]       core_pop;
  logic             probe_pending;
  logic [75:0]      probe_head;
  logic             probe_pop;

  cdu_bank_ingress #(
    .REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH)
  ) u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_port(lookup_port),
    .lookup_write(lookup_write),
    .lookup_nonspec(lookup_nonspec),
    .lookup_tag(lookup_tag),
    .lookup_task(lookup_task),
    .lookup_timestamp(lookup_timestamp),
    .lookup_line(lookup_line),
    .lookup_epoch(lookup_epoch),
    .lookup_credit(lookup_credit),
    .probe_valid(probe_valid),
    .probe_rollback(probe_rollback),
    .probe_task(probe_task),
    .probe_timestamp(probe_timestamp),
    .probe_line(probe_line),
    .probe_credit(probe_credit),
    .core_pop(core_pop),
    .core_pending(core_pending),
    .core_head(core_head),
    .probe_pop(probe_pop),
    .probe_pending(probe_pending),
    .probe_head(probe_head)
  );

  // issue
  logic        issue_valid;
  logic        issue_probe;
  logic        issue_rollback;
  logic        issue_write;
  logic        issue_nonspec;
  logic [1:0]  issue_port;
  logic [3:0]  issue_tag;
  logic [7:0]  issue_task;
  logic [31:0] issue_timestamp;
  logic [34:0] issue_line;
  logic        issue_epoch;
  logic        sweep;
  logic [7:0]  sweep_set;

  cdu_bank_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .core_pending(core_pending),
    .core_head(core_head),
    .core_pop(core_pop),
    .probe_pending(probe_pending),
    .probe_head(probe_head),
    .probe_pop(probe_pop),
    .issue_valid(issue_valid),
    .issue_probe(issue_probe),
    .issue_rollback(issue_rollback),
    .issue_write(issue_write),
    .issue_nonspec(issue_nonspec),
    .issue_port(issue_port),
    .issue_tag(issue_tag),
    .issue_task(issue_task),
    .issue_timestamp(issue_timestamp),
    .issue_line(issue_line),
    .issue_epoch(issue_epoch),
    .sweep(sweep),
    .sweep_set(sweep_set),
    .ready(ready)
  );

  // lookup loop
  logic        done_lookup;
  logic        done_probe;
  logic [3:0]  done_status;
  logic [7:0]  done_other;
  logic        done_first;
  logic [2:0]  done_victim_valid;
  logic [23:0] done_victim_task;
  logic [1:0]  done_port;
  logic [3:0]  done_tag;
  logic [7:0]  done_task;
  logic [34:0] done_line;
  logic        done_epoch;

  cdu_bank_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sweep(sweep),
    .sweep_set(sweep_set),
    .issue_valid(issue_valid),
    .issue_probe(issue_probe),
    .issue_rollback(issue_rollback),
    .issue_write(issue_write),
    .issue_nonspec(issue_nonspec),
    .issue_port(issue_port),
    .issue_tag(issue_tag),
    .issue_task(issue_task),
    .issue_timestamp(issue_timestamp),
    .issue_line(issue_line),
    .issue_epoch(issue_epoch),
    .done_lookup(done_lookup),
    .done_probe(done_probe),
    .done_status(done_status),
    .done_other(done_other),
    .done_first(done_first),
    .done_victim_valid(done_victim_valid),
    .done_victim_task(done_victim_task),
    .done_port(done_port),
    .done_tag(done_tag),
    .done_task(done_task),
    .done_line(done_line),
    .done_epoch(done_epoch)
  );

  // output registers
  cdu_bank_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .done_lookup(done_lookup),
    .done_probe(done_probe),
    .done_status(done_status),
    .done_other(done_other),
    .done_first(done_first),
    .done_victim_valid(done_victim_valid),
    .done_victim_task(done_victim_task),
    .done_port(done_port),
    .done_tag(done_tag),
    .done_task(done_task),
    .done_line(done_line),
    .done_epoch(done_epoch),
    .verdict_valid(verdict_valid),
    .verdict_port(verdict_port),
    .verdict_tag(verdict_tag),
    .verdict_status(verdict_status),
    .verdict_other(verdict_other),
    .verdict_first(verdict_first),
    .verdict_task(verdict_task),
    .verdict_line(verdict_line),
    .verdict_epoch(verdict_epoch),
    .probe_done(probe_done),
    .victim_valid(victim_valid),
    .victim_task(victim_task)
  );

endmodule

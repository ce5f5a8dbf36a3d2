// Input queues of a bank, one per core port and one for probes, with credits back to the crossbar
module cdu_bank_ingress #(
  parameter int REQ_QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             lookup_valid,
  input  logic [1:0]       lookup_port,
  input  logic             lookup_write,
  input  logic             lookup_nonspec,
  input  logic [3:0]       lookup_tag,
  input  logic [7:0]       lookup_task,
  input  logic [31:0]      lookup_timestamp,
  input  logic [34:0]      lookup_line,
  input  logic             lookup_epoch,
  output logic [3:0]       lookup_credit,

  input  logic             probe_valid,
  input  logic             probe_rollback,
  input  logic [7:0]       probe_task,
  input  logic [31:0]      probe_timestamp,
  input  logic [34:0]      probe_line,
  output logic             probe_credit,

  input  logic [3:0]       core_pop,
  output logic [3:0]       core_pending,
  output logic [3:0][81:0] core_head,
  input  logic             probe_pop,
  output logic             probe_pending,
  output logic [75:0]      probe_head
);

  // core port queues
  for (genvar p = 0; p < 4; p++) begin : g_core
    cdu_bank_queue #(
      .DEPTH(REQ_QUEUE_DEPTH),
      .WIDTH(82)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(lookup_valid & (lookup_port == 2'(p))),
      .push_data({lookup_write, lookup_nonspec, lookup_tag, lookup_task, lookup_timestamp, lookup_line, lookup_epoch}),
      .pop(core_pop[p]),
      .pending(core_pending[p]),
      .head(core_head[p]),
      .credit(lookup_credit[p])
    );
  end

  // probe queue
  cdu_bank_queue #(
    .DEPTH(4),
    .WIDTH(76)
  ) u_probe_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(probe_valid),
    .push_data({probe_rollback, probe_task, probe_timestamp, probe_line}),
    .pop(probe_pop),
    .pending(probe_pending),
    .head(probe_head),
    .credit(probe_credit)
  );

endmodule

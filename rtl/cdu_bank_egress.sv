// Output registers of a bank for verdicts, probe completions and victims
module cdu_bank_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        done_lookup,
  input  logic        done_probe,
  input  logic [3:0]  done_status,
  input  logic [7:0]  done_other,
  input  logic        done_first,
  input  logic [2:0]  done_victim_valid,
  input  logic [23:0] done_victim_task,
  input  logic [1:0]  done_port,
  input  logic [3:0]  done_tag,
  input  logic [7:0]  done_task,
  input  logic [34:0] done_line,
  input  logic        done_epoch,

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
  output logic [23:0] victim_task
);

  // completion pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      probe_done <= 1'b0;
      victim_valid <= 3'b000;
    end else begin
      verdict_valid <= done_lookup;
      probe_done <= done_probe;
      victim_valid <= done_victim_valid;
    end
  end

  // Data fields load only when a lookup or probe completes and hold in between.
  logic output_clk;

  cdu_clock_gate u_output_gate (
    .clk(clk),
    .enable(done_lookup | done_probe),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    verdict_port <= done_port;
    verdict_tag <= done_tag;
    verdict_status <= done_status;
    verdict_other <= done_other;
    verdict_first <= done_first;
    verdict_task <= done_task;
    verdict_line <= done_line;
    verdict_epoch <= done_epoch;
    victim_task <= done_victim_task;
  end

endmodule

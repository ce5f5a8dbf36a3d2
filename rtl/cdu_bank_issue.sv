// Read and write phases, memory sweep after reset and request selection of a bank
module cdu_bank_issue (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       core_pending,
  input  logic [3:0][81:0] core_head,
  output logic [3:0]       core_pop,
  input  logic             probe_pending,
  input  logic [75:0]      probe_head,
  output logic             probe_pop,

  output logic             issue_valid,
  output logic             issue_probe,
  output logic             issue_rollback,
  output logic             issue_write,
  output logic             issue_nonspec,
  output logic [1:0]       issue_port,
  output logic [3:0]       issue_tag,
  output logic [7:0]       issue_task,
  output logic [31:0]      issue_timestamp,
  output logic [34:0]      issue_line,
  output logic             issue_epoch,

  output logic             sweep,
  output logic [7:0]       sweep_set,
  output logic             ready
);

  logic       write_phase;
  logic [1:0] round_robin;
  logic [3:0] core_grant;
  logic [1:0] grant_port;
  logic [81:0] core_request;

  // read and write phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= ~write_phase;
    end
  end

  // sweep every set once after reset
  logic sweep_last;

  assign sweep_last = sweep & (sweep_set == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_set <= 8'd0;
      ready <= 1'b0;
    end else begin
      if (sweep) begin
        sweep_set <= sweep_set + 8'd1;
      end
      if (sweep_last) begin
        sweep <= 1'b0;
      end
      ready <= ready | sweep_last;
    end
  end

  // Round-robin over core ports. The scan runs from the far end, so the pending port
  // nearest to round_robin is the last match and wins.
  always_comb begin
    core_grant = 4'b0000;
    grant_port = round_robin;
    for (int offset = 3; offset >= 0; offset--) begin
      if (core_pending[round_robin + 2'(offset)]) begin
        core_grant = 4'b0000;
        core_grant[round_robin + 2'(offset)] = 1'b1;
        grant_port = round_robin + 2'(offset);
      end
    end
  end

  // probes first, then core ports
  assign issue_valid = ready & ~write_phase & (probe_pending | (|core_pending));
  assign issue_probe = probe_pending;
  assign probe_pop = issue_valid & probe_pending;
  assign core_pop = core_grant & {4{issue_valid & ~probe_pending}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
    end else if (|core_pop) begin
      round_robin <= grant_port + 2'd1;
    end
  end

  // selected request
  always_comb begin
    core_request = '0;
    for (int p = 0; p < 4; p++) begin
      core_request = core_request | (core_head[p] & {82{core_grant[p]}});
    end
  end

  // Fields that only lookups carry are passed without a mux, because a probe ignores them.
  assign issue_rollback = probe_pending & probe_head[75];
  assign issue_write = core_request[81];
  assign issue_nonspec = core_request[80];
  assign issue_port = grant_port;
  assign issue_tag = core_request[79:76];
  assign issue_task = probe_pending ? probe_head[74:67] : core_request[75:68];
  assign issue_timestamp = probe_pending ? probe_head[66:35] : core_request[67:36];
  assign issue_line = probe_pending ? probe_head[34:0] : core_request[35:1];
  assign issue_epoch = core_request[0];

endmodule

// Crossbar between the four core ports and the four banks.
// Each bank takes at most one lookup per cycle, picked round-robin among the
// ports that hold a credit for its queue, and one probe. Lookups, probes and
// credits are registered on both sides of the partition boundary. Verdicts
// enter a small queue per bank, and a lookup is only sent while its verdict
// has a place there, so a bank never has to be stopped. A verdict that
// recorded a new entry leaves its queue for the log append, which sends it on.
module cdu_crossbar
  import cdu_pkg::*;
#(
  parameter int REQ_QUEUE_DEPTH = 8,
  parameter int VERDICT_DEPTH = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              epoch,

  // port heads
  input  logic [3:0]        port_lookup,
  input  logic [3:0]        port_running,
  input  logic [3:0][1:0]   port_bank,
  input  logic [3:0]        port_write,
  input  logic [3:0]        port_nonspec,
  input  logic [3:0][3:0]   port_tag,
  input  logic [3:0][7:0]   port_task,
  input  logic [3:0][31:0]  port_timestamp,
  input  logic [3:0][BANK_LINE_WIDTH-1:0] port_line,
  output logic [3:0]        port_grant,
  output logic [3:0]        lookup_sent,

  // probes
  input  logic              probe_request,
  input  logic [1:0]        probe_bank,
  input  logic              probe_rollback,
  input  logic [7:0]        probe_task,
  input  logic [31:0]       probe_timestamp,
  input  logic [34:0]       probe_line,
  output logic              probe_grant,
  output logic              probes_idle,

  // toward the banks
  output logic [3:0]        bank_lookup_valid,
  output logic [3:0][1:0]   bank_lookup_port,
  output logic [3:0]        bank_lookup_write,
  output logic [3:0]        bank_lookup_nonspec,
  output logic [3:0][3:0]   bank_lookup_tag,
  output logic [3:0][7:0]   bank_lookup_task,
  output logic [3:0][31:0]  bank_lookup_timestamp,
  output logic [3:0][34:0]  bank_lookup_line,
  output logic [3:0]        bank_lookup_epoch,
  input  logic [3:0][3:0]   bank_lookup_credit,
  output logic [3:0]        bank_probe_valid,
  output logic [3:0]        bank_probe_rollback,
  output logic [3:0][7:0]   bank_probe_task,
  output logic [3:0][31:0]  bank_probe_timestamp,
  output logic [3:0][34:0]  bank_probe_line,
  input  logic [3:0]        bank_probe_credit,

  // from the banks
  input  logic [3:0]        bank_verdict_valid,
  input  logic [3:0][1:0]   bank_verdict_port,
  input  logic [3:0][3:0]   bank_verdict_tag,
  input  logic [3:0][3:0]   bank_verdict_status,
  input  logic [3:0][7:0]   bank_verdict_other,
  input  logic [3:0]        bank_verdict_first,
  input  logic [3:0][7:0]   bank_verdict_task,
  input  logic [3:0][34:0]  bank_verdict_line,
  input  logic [3:0]        bank_verdict_epoch,
  input  logic [3:0]        bank_probe_done,
  input  logic [3:0][2:0]   bank_victim_valid,
  input  logic [3:0][23:0]  bank_victim_task,

  // verdict queue heads, toward the log append
  output logic [3:0]        head_first,
  output logic [3:0][7:0]   head_task,
  output logic [3:0][34:0]  head_line,
  output logic [3:0]        head_epoch,
  output logic [3:0][1:0]   head_port,
  output logic [3:0][15:0]  head_verdict,
  input  logic [3:0]        append_grant,
  input  logic [3:0]        append_hold,

  // routed verdicts, one per bank, and retirement of those without a log append
  output logic [3:0]        verdict_valid,
  output logic [3:0][1:0]   verdict_port,
  output logic [3:0][15:0]  verdict_data,
  output logic [3:0]        retire_valid,
  output logic [3:0]        retire_epoch,

  // victims, registered
  output logic [11:0]       victim_valid,
  output logic [11:0][7:0]  victim_task
);

  localparam int CREDIT_WIDTH = $clog2(REQ_QUEUE_DEPTH + 1);
  localparam int PROBE_QUEUE_DEPTH = 4;
  localparam int COUNT_WIDTH = $clog2(VERDICT_DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(VERDICT_DEPTH);
  localparam int ENTRY_WIDTH = 63;

  // returned credits, registered at the boundary
  logic [3:0][3:0] credit_return;
  logic [3:0]      probe_credit_return;
  logic [3:0]      probe_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
      probe_credit_return <= '0;
      probe_done_q <= '0;
    end else begin
      credit_return <= bank_lookup_credit;
      probe_credit_return <= bank_probe_credit;
      probe_done_q <= bank_probe_done;
    end
  end

  // places in each bank's verdict queue
  logic [3:0][COUNT_WIDTH-1:0] in_flight;
  logic [3:0]                  verdict_pop;
  logic [3:0][3:0]             bank_grant;

  // round-robin choice per bank among ports with a credit
  for (genvar b = 0; b < 4; b++) begin : g_arbiter
    logic [CREDIT_WIDTH-1:0] credit [4];
    logic [3:0]              request;
    logic [3:0]              grant;
    logic [1:0]              priority_port;
    logic                    verdict_room;
    logic [3:0]              returned;

    assign verdict_room = in_flight[b] < COUNT_WIDTH'(VERDICT_DEPTH);
    assign returned = credit_return[b];

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        request[p] = port_lookup[p] && port_bank[p] == 2'(b) && credit[p] != '0 && verdict_room;
      end
    end

    always_comb begin
      grant = 4'd0;
      for (int i = 3; i >= 0; i--) begin
        if (request[priority_port + 2'(i)]) begin
          grant = 4'd0;
          grant[priority_port + 2'(i)] = 1'b1;
        end
      end
    end

    // A head whose task is not running may win and then sends nothing.
    assign bank_grant[b] = grant;
    assign lookup_sent[b] = (grant & port_running) != 4'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        priority_port <= 2'd0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (grant[p]) begin
            priority_port <= 2'(p + 1);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int p = 0; p < 4; p++) begin
        if (reset) begin
          credit[p] <= CREDIT_WIDTH'(REQ_QUEUE_DEPTH);
        end else begin
          credit[p] <= credit[p] + CREDIT_WIDTH'(returned[p]) - CREDIT_WIDTH'(grant[p] & port_running[p]);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_grant[p] = bank_grant[0][p] | bank_grant[1][p] | bank_grant[2][p] | bank_grant[3][p];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (reset) begin
        in_flight[b] <= '0;
      end else begin
        in_flight[b] <= in_flight[b] + COUNT_WIDTH'(lookup_sent[b]) - COUNT_WIDTH'(verdict_pop[b]);
      end
    end
  end

  // lookup registers toward the banks
  for (genvar b = 0; b < 4; b++) begin : g_lookup
    logic [1:0] chosen;
    logic       lookup_clk;

    always_comb begin
      chosen = 2'd0;
      for (int p = 0; p < 4; p++) begin
        if (bank_grant[b][p]) begin
          chosen = 2'(p);
        end
      end
    end

    cdu_clock_gate u_lookup_gate (
      .clk(clk),
      .enable(bank_grant[b] != 4'd0),
      .scan_en(scan_en),
      .gated_clk(lookup_clk)
    );

    logic [83:0] lookup_word;

    always_ff @(posedge lookup_clk) begin
      lookup_word <= {chosen, port_write[chosen], port_nonspec[chosen], port_tag[chosen], port_task[chosen],
                      port_timestamp[chosen], port_line[chosen], epoch};
    end

    assign {bank_lookup_port[b], bank_lookup_write[b], bank_lookup_nonspec[b], bank_lookup_tag[b], bank_lookup_task[b],
            bank_lookup_timestamp[b], bank_lookup_line[b], bank_lookup_epoch[b]} = lookup_word;

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_lookup_valid[b] <= 1'b0;
      end else begin
        bank_lookup_valid[b] <= lookup_sent[b];
      end
    end
  end

  // probes: one source, one bank per cycle
  logic [3:0][2:0] probe_credit;
  logic [3:0]      probe_send;
  logic [5:0]      probes_out;
  logic [2:0]      probes_done_count;

  assign probe_grant = probe_request && probe_credit[probe_bank] != 3'd0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      probe_send[b] = probe_grant && probe_bank == 2'(b);
    end
    probes_done_count = 3'd0;
    for (int b = 0; b < 4; b++) begin
      probes_done_count = probes_done_count + {2'b00, probe_done_q[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probes_out <= 6'd0;
    end else begin
      probes_out <= probes_out + {5'd0, probe_grant} - {3'd0, probes_done_count};
    end
  end

  assign probes_idle = probes_out == 6'd0;

  for (genvar b = 0; b < 4; b++) begin : g_probe
    logic probe_clk;

    cdu_clock_gate u_probe_gate (
      .clk(clk),
      .enable(probe_send[b]),
      .scan_en(scan_en),
      .gated_clk(probe_clk)
    );

    logic [75:0] probe_word;

    always_ff @(posedge probe_clk) begin
      probe_word <= {probe_rollback, probe_task, probe_timestamp, probe_line};
    end

    assign {bank_probe_rollback[b], bank_probe_task[b], bank_probe_timestamp[b], bank_probe_line[b]} = probe_word;

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_probe_valid[b] <= 1'b0;
        probe_credit[b] <= 3'(PROBE_QUEUE_DEPTH);
      end else begin
        bank_probe_valid[b] <= probe_send[b];
        probe_credit[b] <= probe_credit[b] + {2'b00, probe_credit_return[b]} - {2'b00, probe_send[b]};
      end
    end
  end

  // victims
  always_ff @(posedge clk) begin
    if (reset) begin
      victim_valid <= '0;
    end else begin
      victim_valid <= {bank_victim_valid[3], bank_victim_valid[2], bank_victim_valid[1], bank_victim_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    victim_task <= {bank_victim_task[3], bank_victim_task[2], bank_victim_task[1], bank_victim_task[0]};
  end

  // verdict queue per bank, written straight from the bank outputs
  for (genvar b = 0; b < 4; b++) begin : g_verdict
    logic [VERDICT_DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
    logic [VERDICT_DEPTH-1:0]                        read_select;
    logic [POINTER_WIDTH-1:0]                        write_pointer;
    logic [COUNT_WIDTH-1:0]                          count;
    logic [ENTRY_WIDTH-1:0]                    incoming;
    logic [ENTRY_WIDTH-1:0]                    head;
    logic                                            head_valid;

    // Every conflicting task is named, the one being walked too, so that an
    // earlier task learns of a write that is still to be rolled back.
    logic [2:0]  named;
    logic [7:0]  victim [3];
    logic [7:0]  lowest;
    logic [3:0]  status;
    logic [7:0]  other;

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        victim[k] = bank_victim_task[b][8 * k +: 8];
        named[k] = bank_victim_valid[b][k];
      end
      if (named[0] && (!named[1] || victim[0] < victim[1]) && (!named[2] || victim[0] < victim[2])) begin
        lowest = victim[0];
      end else if (named[1] && (!named[2] || victim[1] < victim[2])) begin
        lowest = victim[1];
      end else begin
        lowest = victim[2];
      end
      status = bank_verdict_status[b];
      other = bank_verdict_other[b];
      if (status == STATUS_GRANTED_ABORTED || status == STATUS_CAPACITY_ABORTED) begin
        if (named == 3'd0) begin
          status = status - 4'd1;
          other = 8'd0;
        end else begin
          other = lowest;
        end
      end
    end

    assign incoming = {bank_verdict_port[b], bank_verdict_tag[b], status, other,
                       bank_verdict_first[b], bank_verdict_task[b], bank_verdict_line[b], bank_verdict_epoch[b]};

    for (genvar i = 0; i < VERDICT_DEPTH; i++) begin : g_entry
      logic entry_clk;

      cdu_clock_gate u_entry_gate (
        .clk(clk),
        .enable(bank_verdict_valid[b] && write_pointer == POINTER_WIDTH'(i)),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      logic [ENTRY_WIDTH-1:0] value;

      always_ff @(posedge entry_clk) begin
        value <= incoming;
      end

      assign entry[i] = value;
    end

    // The read pointer is one-hot, so the head is one AND-OR level behind
    // flops of small fan-out.
    always_comb begin
      head = '0;
      for (int i = 0; i < VERDICT_DEPTH; i++) begin
        if (read_select[i]) begin
          head = head | entry[i];
        end
      end
    end

    assign head_valid = count != '0;
    assign head_first[b] = head_valid & head[44];
    assign head_task[b] = head[43:36];
    assign head_line[b] = head[35:1];
    assign head_epoch[b] = head[0];
    assign head_port[b] = head[62:61];
    assign head_verdict[b] = head[60:45];

    // A verdict waits while an earlier one of its bank is in the log append.
    assign verdict_pop[b] = head_valid && (head[44] ? append_grant[b] : !append_hold[b]);
    assign verdict_valid[b] = head_valid && !head[44] && !append_hold[b];
    assign verdict_port[b] = head[62:61];
    assign retire_valid[b] = head_valid && !head[44] && !append_hold[b];
    assign retire_epoch[b] = head[0];

    assign verdict_data[b] = head[60:45];

    always_ff @(posedge clk) begin
      if (reset) begin
        read_select <= VERDICT_DEPTH'(1);
        write_pointer <= '0;
        count <= '0;
      end else begin
        if (verdict_pop[b]) begin
          read_select <= {read_select[VERDICT_DEPTH-2:0], read_select[VERDICT_DEPTH-1]};
        end
        write_pointer <= write_pointer + POINTER_WIDTH'(bank_verdict_valid[b]);
        count <= count + COUNT_WIDTH'(bank_verdict_valid[b]) - COUNT_WIDTH'(verdict_pop[b]);
      end
    end
  end

endmodule

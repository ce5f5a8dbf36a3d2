// Abort walker: pending set, drain, rollback and clear probes, reports.
// Victims enter a 256-bit pending set only while their task is running. The
// walker takes one pending task at a time, marks it aborting, waits until
// every request accepted before the mark has retired, then sends one rollback
// probe per logged line and marks pending each running child that names it
// as parent. A commit is the same walk with clear probes and no children.
// The report goes out once every probe is done, and the ID is free when the
// report is taken.
module cdu_abort_walker (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              init_done,

  // task state
  input  logic [255:0]      task_running,
  output logic [7:0]        walker_task,
  output logic              walker_abort_start,
  output logic              walker_commit_start,
  output logic              walker_free,
  output logic              walker_count_soon,
  output logic              walker_count_read,
  output logic [7:0]        walker_count_task,
  input  logic [3:0]        walker_log_count,
  input  logic [3:0]        walker_child_count,

  // victims and marks
  input  logic [11:0]       victim_valid,
  input  logic [11:0][7:0]  victim_task,
  input  logic              overflow_mark_valid,
  input  logic [7:0]        overflow_mark_task,
  input  logic              begin_abort_valid,
  input  logic [7:0]        begin_abort_task,

  // retirement tracking
  output logic              epoch,
  input  logic [3:0]        lookup_sent,
  input  logic              begin_started,
  input  logic [7:0]        retire_valid,
  input  logic [7:0]        retire_epoch,
  output logic              in_flight,

  // macros
  output logic              walker_log_read,
  output logic [10:0]       walker_log_address,
  input  logic [36:0]       log_read_data,
  output logic              walker_table_read,
  output logic [7:0]        walker_read_task,
  input  logic              walker_table_grant,
  input  logic [40:0]       table_read_data,
  output logic              walker_child_read,
  input  logic              walker_child_grant,
  input  logic [63:0]       child_read_data,

  // probes
  output logic              probe_request,
  output logic [1:0]        probe_bank,
  output logic              probe_rollback,
  output logic [7:0]        probe_task,
  output logic [31:0]       probe_timestamp,
  output logic [34:0]       probe_line,
  input  logic              probe_grant,
  input  logic              probes_idle,

  // task unit links
  input  logic              task_commit_valid,
  output logic              task_commit_ready,
  input  logic [7:0]        task_commit_id,
  output logic              task_report_valid,
  input  logic              task_report_ready,
  output logic [15:0]       task_report_data,
  output logic              abort_done,
  output logic              commit_done,

  output logic              walking,
  output logic [7:0]        walk_task,
  output logic              busy
);

  import cdu_pkg::*;

  localparam logic [3:0] WALK_IDLE = 4'd0;
  localparam logic [3:0] WALK_DRAIN = 4'd1;
  localparam logic [3:0] WALK_TIME_READ = 4'd2;
  localparam logic [3:0] WALK_TIME_WAIT = 4'd3;
  localparam logic [3:0] WALK_LOG_READ = 4'd4;
  localparam logic [3:0] WALK_LOG_WAIT = 4'd5;
  localparam logic [3:0] WALK_PROBE = 4'd6;
  localparam logic [3:0] WALK_CHILD_READ = 4'd7;
  localparam logic [3:0] WALK_CHILD_WAIT = 4'd8;
  localparam logic [3:0] WALK_PARENT_READ = 4'd9;
  localparam logic [3:0] WALK_PARENT_WAIT = 4'd10;
  localparam logic [3:0] WALK_PROBE_WAIT = 4'd11;
  localparam logic [3:0] WALK_REPORT = 4'd12;
  localparam logic [3:0] WALK_COUNT = 4'd13;

  logic [3:0]  walk_state;
  logic        walk_commit;
  logic [31:0] walk_timestamp;
  logic [3:0]  log_total;
  logic [3:0]  child_total;
  logic [3:0]  index;
  logic [36:0] log_entry;
  logic [63:0] child_word;

  // pending set
  logic [255:0] pending;
  logic [255:0] pending_hit;
  logic [255:0] pending_clear;
  logic         pending_any;
  logic         child_mark_valid;
  logic [7:0]   child_mark_task;
  logic         marks_arriving;

  assign pending_any = pending != 256'd0;
  assign marks_arriving = victim_valid != 12'd0 || overflow_mark_valid || begin_abort_valid;

  always_comb begin
    for (int t = 0; t < 256; t++) begin
      pending_hit[t] = 1'b0;
      for (int k = 0; k < 12; k++) begin
        pending_hit[t] = pending_hit[t] | (victim_valid[k] && victim_task[k] == 8'(t));
      end
      pending_hit[t] = pending_hit[t] | (overflow_mark_valid && overflow_mark_task == 8'(t));
      pending_hit[t] = pending_hit[t] | (begin_abort_valid && begin_abort_task == 8'(t));
      pending_hit[t] = pending_hit[t] | (child_mark_valid && child_mark_task == 8'(t));
    end
  end

  // The task taken in this cycle must not be set again by a victim arriving
  // in the same cycle, because its state still reads running until the edge.
  always_comb begin
    for (int t = 0; t < 256; t++) begin
      pending_clear[t] = (walker_abort_start || walker_commit_start) && walker_task == 8'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 256'd0;
    end else begin
      pending <= ~pending_clear & (pending | (pending_hit & task_running));
    end
  end

  // Pick the lowest pending ID in two steps: group flags are registered,
  // then one group of 16 is searched.
  logic [15:0] group_any;
  logic        candidate_valid;
  logic [7:0]  candidate_task;
  logic [3:0]  pick_group;
  logic        pick_group_valid;
  logic [15:0] pick_bits;
  logic [3:0]  pick_bit;
  logic        pick_bit_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_any <= 16'd0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_any[g] <= pending[16 * g +: 16] != 16'd0;
      end
    end
  end

  always_comb begin
    pick_group = 4'd0;
    pick_group_valid = 1'b0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        pick_group = 4'(g);
        pick_group_valid = 1'b1;
      end
    end
    pick_bits = pending[16 * pick_group +: 16];
    pick_bit = 4'd0;
    pick_bit_valid = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      if (pick_bits[i]) begin
        pick_bit = 4'(i);
        pick_bit_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || walker_abort_start) begin
      candidate_valid <= 1'b0;
      candidate_task <= 8'd0;
    end else begin
      candidate_valid <= pick_group_valid & pick_bit_valid;
      candidate_task <= {pick_group, pick_bit};
    end
  end

  // commit buffer
  logic       commit_valid;
  logic [7:0] commit_task;
  logic       commit_accept;
  logic       commit_take;
  logic       commit_seen;
  logic       commit_running;
  logic       commit_fresh;
  logic       commit_drop;

  assign commit_accept = task_commit_valid & task_commit_ready;

  // A commit of a task that is not running when it arrives, or whose abort is
  // reported while it waits, is dropped, so it can never act on a reused ID.
  assign commit_drop = commit_valid & ((commit_fresh & !task_running[commit_task]) | (abort_done & walk_task == commit_task));

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
      commit_task <= 8'd0;
      commit_fresh <= 1'b0;
      task_commit_ready <= 1'b0;
    end else begin
      commit_valid <= commit_accept | (commit_valid & !commit_take & !commit_drop);
      commit_fresh <= commit_accept;
      if (commit_accept) begin
        commit_task <= task_commit_id;
      end
      task_commit_ready <= init_done && !commit_accept && !(commit_valid && !commit_take && !commit_drop);
    end
  end

  // The state of a waiting commit is read one cycle ahead, to keep the
  // 256-way read off the take. Only a begin can change it meanwhile, and a
  // begin of a task being committed breaks the task unit's rules.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_seen <= 1'b0;
      commit_running <= 1'b0;
    end else begin
      commit_seen <= commit_valid & !commit_take & !commit_drop;
      commit_running <= task_running[commit_task];
    end
  end

  // taking a task
  logic idle;
  logic take_abort;

  assign idle = walk_state == WALK_IDLE;
  assign take_abort = idle & candidate_valid;
  assign commit_take = idle && !candidate_valid && commit_seen && !pending_any && !marks_arriving;
  assign walker_abort_start = take_abort;
  assign walker_commit_start = commit_take & commit_running;
  assign walker_free = task_report_valid & task_report_ready;

  always_comb begin
    if (!idle) begin
      walker_task = walk_task;
    end else if (candidate_valid) begin
      walker_task = candidate_task;
    end else begin
      walker_task = commit_task;
    end
  end

  // Drain counters, one per epoch. Send and retire events are registered
  // before they are counted, to keep the counters off the arbitration paths.
  logic [4:0] sent_events;
  logic       sent_epoch;
  logic [7:0] retire_events;
  logic [7:0] retire_event_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_events <= 5'd0;
      sent_epoch <= 1'b0;
      retire_events <= 8'd0;
      retire_event_epoch <= 8'd0;
    end else begin
      sent_events <= {begin_started, lookup_sent};
      sent_epoch <= epoch;
      retire_events <= retire_valid;
      retire_event_epoch <= retire_epoch;
    end
  end

  logic [6:0] epoch_count [2];
  logic [2:0] sent_total;
  logic [3:0] retire_total [2];
  logic       drained;

  always_comb begin
    sent_total = 3'd0;
    for (int k = 0; k < 5; k++) begin
      sent_total = sent_total + {2'b00, sent_events[k]};
    end
    for (int e = 0; e < 2; e++) begin
      retire_total[e] = 4'd0;
      for (int k = 0; k < 8; k++) begin
        retire_total[e] = retire_total[e] + {3'b000, retire_events[k] && retire_event_epoch[k] == e[0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 1'b0;
      epoch_count[0] <= 7'd0;
      epoch_count[1] <= 7'd0;
    end else begin
      if (walker_abort_start || walker_commit_start) begin
        epoch <= !epoch;
      end
      for (int e = 0; e < 2; e++) begin
        if (sent_epoch == e[0]) begin
          epoch_count[e] <= epoch_count[e] + {4'd0, sent_total} - {3'd0, retire_total[e]};
        end else begin
          epoch_count[e] <= epoch_count[e] - {3'd0, retire_total[e]};
        end
      end
    end
  end

  // Registered, so it is first valid in the second drain cycle. The old
  // epoch's count only falls after the flip, once the sends still waiting
  // to be counted are in.
  always_ff @(posedge clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else begin
      drained <= walk_state == WALK_DRAIN && epoch_count[!epoch] == 7'd0 &&
                 !(sent_events != 5'd0 && sent_epoch != epoch);
    end
  end

  assign in_flight = epoch_count[0] != 7'd0 || epoch_count[1] != 7'd0 || sent_events != 5'd0;

  // walk
  logic report_load;

  assign child_mark_valid = walk_state == WALK_PARENT_WAIT && table_read_data[40] && table_read_data[39:32] == walk_task;
  assign child_mark_task = child_word[8 * index[2:0] +: 8];

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state <= WALK_IDLE;
      walk_task <= 8'd0;
      walk_commit <= 1'b0;
      log_total <= 4'd0;
      child_total <= 4'd0;
      index <= 4'd0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (walker_abort_start || walker_commit_start) begin
            walk_state <= WALK_DRAIN;
            walk_task <= walker_task;
            walk_commit <= walker_commit_start;
          end
        end
        WALK_DRAIN: begin
          if (drained) begin
            walk_state <= WALK_COUNT;
          end
        end
        WALK_COUNT: begin
          walk_state <= WALK_TIME_READ;
          log_total <= walker_log_count;
          child_total <= walker_child_count;
        end
        WALK_TIME_READ: begin
          if (walker_table_grant) begin
            walk_state <= WALK_TIME_WAIT;
          end
        end
        WALK_TIME_WAIT: begin
          walk_state <= WALK_LOG_READ;
          index <= 4'd0;
        end
        WALK_LOG_READ: begin
          if (index == log_total) begin
            walk_state <= walk_commit ? WALK_PROBE_WAIT : WALK_CHILD_READ;
          end else begin
            walk_state <= WALK_LOG_WAIT;
          end
        end
        WALK_LOG_WAIT: begin
          walk_state <= WALK_PROBE;
        end
        WALK_PROBE: begin
          if (probe_grant) begin
            walk_state <= WALK_LOG_READ;
            index <= index + 4'd1;
          end
        end
        WALK_CHILD_READ: begin
          if (child_total == 4'd0) begin
            walk_state <= WALK_PROBE_WAIT;
          end else if (walker_child_grant) begin
            walk_state <= WALK_CHILD_WAIT;
          end
        end
        WALK_CHILD_WAIT: begin
          walk_state <= WALK_PARENT_READ;
          index <= 4'd0;
        end
        WALK_PARENT_READ: begin
          if (index == child_total) begin
            walk_state <= WALK_PROBE_WAIT;
          end else if (walker_table_grant) begin
            walk_state <= WALK_PARENT_WAIT;
          end
        end
        WALK_PARENT_WAIT: begin
          walk_state <= WALK_PARENT_READ;
          index <= index + 4'd1;
        end
        WALK_PROBE_WAIT: begin
          if (probes_idle) begin
            walk_state <= WALK_REPORT;
          end
        end
        WALK_REPORT: begin
          if (walker_free) begin
            walk_state <= WALK_IDLE;
          end
        end
        default: walk_state <= WALK_IDLE;
      endcase
    end
  end

  // walk registers loaded from the macros
  logic time_clk;
  logic entry_clk;
  logic word_clk;

  cdu_clock_gate u_time_gate (
    .clk(clk),
    .enable(walk_state == WALK_TIME_WAIT),
    .scan_en(scan_en),
    .gated_clk(time_clk)
  );

  cdu_clock_gate u_entry_gate (
    .clk(clk),
    .enable(walk_state == WALK_LOG_WAIT),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  cdu_clock_gate u_word_gate (
    .clk(clk),
    .enable(walk_state == WALK_CHILD_WAIT),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge time_clk) begin
    walk_timestamp <= table_read_data[31:0];
  end

  always_ff @(posedge entry_clk) begin
    log_entry <= log_read_data;
  end

  always_ff @(posedge word_clk) begin
    child_word <= child_read_data;
  end

  // macro and count reads
  assign walker_count_soon = walk_state == WALK_DRAIN && drained;
  assign walker_count_read = walk_state == WALK_COUNT;
  assign walker_count_task = walk_task;
  // The log is read in every cycle of this state, even the last one that
  // uses no entry, because the log append waits on this signal and the index
  // compare is too late for it.
  assign walker_log_read = walk_state == WALK_LOG_READ;
  assign walker_log_address = {walk_task, index[2:0]};
  assign walker_table_read = walk_state == WALK_TIME_READ || (walk_state == WALK_PARENT_READ && index != child_total);
  assign walker_read_task = walk_state == WALK_PARENT_READ ? child_word[8 * index[2:0] +: 8] : walk_task;
  assign walker_child_read = walk_state == WALK_CHILD_READ && child_total != 4'd0;

  // probes
  assign probe_request = walk_state == WALK_PROBE;
  assign probe_bank = log_entry[36:35];
  assign probe_rollback = !walk_commit;
  assign probe_task = walk_task;
  assign probe_timestamp = walk_timestamp;
  assign probe_line = log_entry[34:0];

  // report
  assign report_load = walk_state == WALK_PROBE_WAIT && probes_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      task_report_valid <= 1'b0;
      task_report_data <= 16'd0;
    end else if (report_load) begin
      task_report_valid <= 1'b1;
      task_report_data <= {walk_commit ? REPORT_COMMIT : REPORT_ABORT, 6'd0, walk_task};
    end else if (walker_free) begin
      task_report_valid <= 1'b0;
      task_report_data <= 16'd0;
    end
  end

  assign abort_done = walker_free & !walk_commit;
  assign commit_done = walker_free & walk_commit;
  assign busy = !idle || pending_any || commit_valid;
  assign walking = !idle;

endmodule

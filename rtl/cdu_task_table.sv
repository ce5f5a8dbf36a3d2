// Task table: task state, begins, child list and access log.
// The state, log count and child count of every task are kept in flops, so
// the ports, the begin check and the log append read them without touching a
// macro. A begin is checked in one cycle and then writes the task table and
// appends itself to its parent's child list by a read-modify-write. Verdicts
// that recorded a new entry are taken one per cycle into the append register
// and written to the log in the next cycle. A ninth line marks the task for
// abort, and its rollback probe for that line waits in a slot of its bank
// while the log append goes on.
module cdu_task_table (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              epoch,

  // task state
  output logic [255:0]      task_running,
  output logic [255:0]      task_aborting,
  output logic [8:0]        live_count,

  // begins from the ports
  input  logic [3:0]        port_begin,
  input  logic [3:0][3:0]   port_tag,
  input  logic [3:0][7:0]   port_task,
  input  logic [3:0][31:0]  port_timestamp,
  input  logic [3:0][8:0]   port_parent,
  output logic [3:0]        begin_grant,
  output logic              begin_verdict_valid,
  output logic [1:0]        begin_verdict_port,
  output logic [15:0]       begin_verdict_data,
  output logic              begin_started,
  output logic [1:0]        begin_retire_valid,
  output logic [1:0]        begin_retire_epoch,
  output logic              begin_abort_valid,
  output logic [7:0]        begin_abort_task,

  // log append from the verdict queues
  input  logic [3:0]        head_first,
  input  logic [3:0][7:0]   head_task,
  input  logic [3:0][34:0]  head_line,
  input  logic [3:0]        head_epoch,
  input  logic [3:0][1:0]   head_port,
  input  logic [3:0][15:0]  head_verdict,
  output logic [3:0]        append_grant,
  output logic [3:0]        append_hold,
  output logic              append_verdict_valid,
  output logic [1:0]        append_verdict_port,
  output logic [15:0]       append_verdict_data,
  output logic              append_retire_valid,
  output logic              append_retire_epoch,

  // log overflow
  output logic              overflow_mark_valid,
  output logic [7:0]        overflow_mark_task,
  output logic              overflow_probe_request,
  output logic [1:0]        overflow_probe_bank,
  output logic [7:0]        overflow_probe_task,
  output logic [31:0]       overflow_probe_timestamp,
  output logic [34:0]       overflow_probe_line,
  input  logic              overflow_probe_grant,
  output logic              overflow_retire_valid,
  output logic              overflow_retire_epoch,

  // abort walker
  input  logic [7:0]        walker_task,
  input  logic              walker_abort_start,
  input  logic              walker_commit_start,
  input  logic              walker_free,
  input  logic              walker_count_soon,
  input  logic              walker_count_read,
  input  logic [7:0]        walker_count_task,
  output logic [3:0]        walker_log_count,
  output logic [3:0]        walker_child_count,
  input  logic              walker_log_read,
  input  logic [10:0]       walker_log_address,
  output logic [36:0]       log_read_data,
  input  logic              walker_table_read,
  input  logic [7:0]        walker_read_task,
  output logic              walker_table_grant,
  output logic [40:0]       table_read_data,
  input  logic              walker_child_read,
  output logic              walker_child_grant,
  output logic [63:0]       child_read_data
);

  import cdu_pkg::*;

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_RUNNING = 2'd1;
  localparam logic [1:0] STATE_ABORTING = 2'd2;
  localparam logic [1:0] STATE_COMMITTING = 2'd3;

  logic [255:0][1:0] task_state;
  logic [255:0][3:0] log_count;
  logic [255:0][3:0] child_count;

  always_comb begin
    for (int t = 0; t < 256; t++) begin
      task_running[t] = task_state[t] == STATE_RUNNING;
      task_aborting[t] = task_state[t] == STATE_ABORTING;
    end
  end


  // begin pipeline: check, table write with child-list read, child-list write
  logic write_valid;
  logic write_append;
  logic merge_valid;

  // begin register
  logic        begin_valid;
  logic [1:0]  begin_port;
  logic [3:0]  begin_tag;
  logic [7:0]  begin_task;
  logic [31:0] begin_timestamp;
  logic        begin_has_parent;
  logic [7:0]  begin_parent;
  logic        begin_check;
  logic        begin_load;
  logic [1:0]  begin_choice;
  logic [1:0]  begin_priority;

  // A walker table read stops the begins, so that a begin that reuses the ID
  // of a child being read is never seen with the old parent. A begin with a
  // parent also waits one cycle behind another one, whose child-list write
  // would meet its child-list read.
  assign begin_check = begin_valid && !walker_table_read && !walker_child_read &&
                       !walker_count_read && !(write_valid && write_append && begin_has_parent);
  assign begin_load = port_begin != 4'd0 && (!begin_valid || begin_check);

  always_comb begin
    begin_choice = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (port_begin[begin_priority + 2'(i)]) begin
        begin_choice = begin_priority + 2'(i);
      end
    end
    begin_grant = 4'd0;
    begin_grant[begin_choice] = begin_load;
  end

  logic       begin_clk;
  logic [8:0] chosen_parent;

  assign chosen_parent = port_parent[begin_choice];

  cdu_clock_gate u_begin_gate (
    .clk(clk),
    .enable(begin_load),
    .scan_en(scan_en),
    .gated_clk(begin_clk)
  );

  always_ff @(posedge begin_clk) begin
    begin_port <= begin_choice;
    begin_tag <= port_tag[begin_choice];
    begin_task <= port_task[begin_choice];
    begin_timestamp <= port_timestamp[begin_choice];
    begin_has_parent <= chosen_parent[8];
    begin_parent <= chosen_parent[7:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      begin_valid <= 1'b0;
      begin_priority <= 2'd0;
    end else begin
      begin_valid <= begin_load | (begin_valid & !begin_check);
      if (begin_load) begin
        begin_priority <= begin_choice + 2'd1;
      end
    end
  end

  // begin check
  logic [1:0] task_state_now;
  logic [1:0] parent_state;
  logic [3:0] parent_children;
  logic       start;
  logic       append_child;
  logic       abort_child;
  logic [3:0] check_status;
  logic [7:0] check_other;

  assign task_state_now = task_state[begin_task];
  assign parent_state = task_state[begin_parent];
  // The child count is read at an address of its own that follows the begin
  // register. The walker's task is loaded there one cycle ahead of its count
  // read, which stops the begin check, so no select sits in front of the
  // 256-way read.
  logic [7:0] child_count_task;

  always_ff @(posedge clk) begin
    if (walker_count_soon) begin
      child_count_task <= walker_count_task;
    end else if (begin_load) begin
      child_count_task <= chosen_parent[7:0];
    end else begin
      child_count_task <= begin_parent;
    end
  end

  assign parent_children = child_count[child_count_task];
  assign walker_child_count = parent_children;

  always_comb begin
    start = 1'b0;
    append_child = 1'b0;
    abort_child = 1'b0;
    check_status = STATUS_GRANTED;
    check_other = 8'd0;
    if (task_state_now != STATE_FREE) begin
      check_status = STATUS_ERROR;
    end else if (begin_has_parent && (parent_state == STATE_FREE || parent_state == STATE_COMMITTING)) begin
      check_status = STATUS_ERROR;
    end else if (begin_has_parent && parent_state == STATE_ABORTING) begin
      start = 1'b1;
      abort_child = 1'b1;
      check_status = STATUS_ABORTING;
      check_other = begin_parent;
    end else if (begin_has_parent && parent_children[3]) begin
      check_status = STATUS_CHILD_FULL;
      check_other = begin_parent;
    end else begin
      start = 1'b1;
      append_child = begin_has_parent;
    end
  end

  assign begin_started = begin_check & start;

  always_ff @(posedge clk) begin
    if (reset) begin
      begin_verdict_valid <= 1'b0;
      begin_verdict_port <= 2'd0;
      begin_verdict_data <= 16'd0;
      begin_abort_valid <= 1'b0;
      begin_abort_task <= 8'd0;
    end else begin
      begin_verdict_valid <= begin_check;
      begin_verdict_port <= begin_port;
      begin_verdict_data <= {begin_tag, check_status, check_other};
      begin_abort_valid <= begin_check & abort_child;
      begin_abort_task <= begin_task;
    end
  end

  // table write stage
  logic        write_epoch;
  logic [7:0]  write_task;
  logic [31:0] write_timestamp;
  logic        write_has_parent;
  logic [7:0]  write_parent;
  logic [2:0]  write_slot;
  logic        write_clk;

  cdu_clock_gate u_write_gate (
    .clk(clk),
    .enable(begin_started),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_append <= append_child;
    write_epoch <= epoch;
    write_task <= begin_task;
    write_timestamp <= begin_timestamp;
    write_has_parent <= begin_has_parent;
    write_parent <= begin_parent;
    write_slot <= parent_children[2:0];
  end

  // child-list write stage
  logic       merge_load;
  logic       merge_epoch;
  logic [7:0] merge_task;
  logic [7:0] merge_parent;
  logic [2:0] merge_slot;
  logic       merge_clk;

  assign merge_load = write_valid & write_append;

  cdu_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_load),
    .scan_en(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_epoch <= write_epoch;
    merge_task <= write_task;
    merge_parent <= write_parent;
    merge_slot <= write_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      write_valid <= begin_started;
      merge_valid <= merge_load;
    end
  end

  // A begin retires once its last macro write is done.
  assign begin_retire_valid = {merge_valid, write_valid & !write_append};
  assign begin_retire_epoch = {merge_epoch, write_epoch};

  // log append: take one verdict per cycle, then write the log
  localparam logic [1:0] OVERFLOW_IDLE = 2'd0;
  localparam logic [1:0] OVERFLOW_READ = 2'd1;
  localparam logic [1:0] OVERFLOW_WAIT = 2'd2;
  localparam logic [1:0] OVERFLOW_SEND = 2'd3;

  logic [1:0] overflow_state;

  logic [1:0]  append_priority;
  logic [1:0]  append_choice;
  logic        append_load;
  logic        append_valid;
  logic        append_go;
  logic [7:0]  append_task;
  logic [34:0] append_line;
  logic [1:0]  append_bank;
  logic        append_epoch;
  logic [1:0]  append_port;
  logic [15:0] append_verdict;
  logic [3:0]  append_count;
  logic        append_overflow;
  logic        append_write;

  // Whether a bank's head may be a ninth line, for the overflow slots below.
  // The top bit of the head task's log count and the head's task are
  // registered, so that neither the 256-way read nor the long wires from the
  // crossbar sit in front of the append's choice. Both count only for a head
  // that was already a first touch on the last edge and was not taken then,
  // which is still the same queue entry. Any other head, and one whose task's
  // count changed on the last edge, is taken for a possible ninth line for
  // one cycle. A settled head of the task of an eighth line in the append
  // register is a ninth line.
  logic [3:0]      head_ninth;
  logic [3:0]      head_settled;
  logic [3:0][7:0] head_task_held;
  logic [3:0]      head_overflow;

  for (genvar b = 0; b < 4; b++) begin : g_head_ninth
    logic [3:0] head_log_count;

    assign head_log_count = log_count[head_task[b]];

    always_ff @(posedge clk) begin
      head_ninth[b] <= head_log_count[3];
      head_task_held[b] <= head_task[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_settled <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        head_settled[b] <= head_first[b] && !append_grant[b] && !(append_write && append_task == head_task[b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_overflow[b] = !head_settled[b] || head_ninth[b] ||
                         (append_valid && append_count == 4'd7 && append_task == head_task_held[b]);
    end
  end

  // A ninth line leaves the append at once and its rollback waits in its
  // bank's overflow slot. A ninth line is not taken while its bank's slot is
  // full or about to be filled, so the slot of a ninth line is always free
  // and an overflow never holds the log append of another bank. Other heads
  // of the bank pass a full slot.
  logic [3:0] overflow_slot_valid;
  logic [3:0] overflow_slot_block;
  logic [3:0] head_open;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      overflow_slot_block[b] = overflow_slot_valid[b] |
                               (append_valid && append_overflow && append_bank == 2'(b));
    end
  end

  assign head_open = head_first & ~(overflow_slot_block & head_overflow);

  // The walker's count read shares the read of a verdict being taken, not the
  // append itself, because the walked task has no verdict left to append.
  assign append_go = append_valid && !walker_log_read;
  assign append_load = head_open != 4'd0 && (!append_valid || append_go) && !walker_count_read;

  // The choice is one-hot and the round-robin order only masks it, so the
  // late head flags pass one gate before they select the heads.
  logic [3:0] append_select;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] place;
      place = 2'(b) - append_priority;
      append_select[b] = head_open[b];
      for (int c = 0; c < 4; c++) begin
        logic [1:0] other;
        other = 2'(c) - append_priority;
        if (other < place) begin
          append_select[b] = append_select[b] & !head_open[c];
        end
      end
    end
    append_choice = {append_select[3] | append_select[2], append_select[3] | append_select[1]};
    append_grant = append_select & {4{append_load}};
  end

  logic append_clk;

  cdu_clock_gate u_append_gate (
    .clk(clk),
    .enable(append_load),
    .scan_en(scan_en),
    .gated_clk(append_clk)
  );

  // The log count of the task is read as the verdict is taken, so the
  // overflow decision comes from a flop. An append of the same task that goes
  // on this edge is counted in, and nothing else can change a count while
  // the task has a verdict here.
  logic [7:0]  chosen_task;
  logic [34:0] chosen_line;
  logic        chosen_epoch;
  logic [1:0]  chosen_port;
  logic [15:0] chosen_verdict;
  logic [3:0]  chosen_count;
  logic [3:0]  count_read;

  always_comb begin
    chosen_task = 8'd0;
    chosen_line = 35'd0;
    chosen_epoch = 1'b0;
    chosen_port = 2'd0;
    chosen_verdict = 16'd0;
    for (int b = 0; b < 4; b++) begin
      if (append_select[b]) begin
        chosen_task = chosen_task | head_task[b];
        chosen_line = chosen_line | head_line[b];
        chosen_epoch = chosen_epoch | head_epoch[b];
        chosen_port = chosen_port | head_port[b];
        chosen_verdict = chosen_verdict | head_verdict[b];
      end
    end
  end

  assign count_read = log_count[walker_count_read ? walker_count_task : chosen_task];
  assign walker_log_count = count_read;

  always_comb begin
    if (append_valid && append_task == chosen_task) begin
      chosen_count = append_overflow ? append_count : append_count + 4'd1;
    end else begin
      chosen_count = count_read;
    end
  end

  always_ff @(posedge append_clk) begin
    append_task <= chosen_task;
    append_count <= chosen_count;
    append_line <= chosen_line;
    append_bank <= append_choice;
    append_epoch <= chosen_epoch;
    append_port <= chosen_port;
    append_verdict <= chosen_verdict;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      append_valid <= 1'b0;
      append_priority <= 2'd0;
    end else begin
      append_valid <= append_load | (append_valid & !append_go);
      if (append_load) begin
        append_priority <= append_choice + 2'd1;
      end
    end
  end

  always_comb begin
    append_hold = 4'd0;
    append_hold[append_bank] = append_valid;
  end

  assign append_overflow = append_count[3];
  assign append_write = append_go & !append_overflow;
  assign append_retire_valid = append_write;
  assign append_retire_epoch = append_epoch;

  // A ninth line overrides the bank's status.
  assign append_verdict_valid = append_go;
  assign append_verdict_port = append_port;

  always_comb begin
    if (append_overflow) begin
      append_verdict_data = {append_verdict[15:12], STATUS_LOG_OVERFLOW, append_task};
    end else begin
      append_verdict_data = append_verdict;
    end
  end

  // overflow: park the rollback in the bank's slot, then take the slots in
  // turn, read the task's timestamp and send the rollback probe; the next
  // slot is taken on the edge that sends one
  logic        overflow_park;
  logic [3:0]  overflow_fill;
  logic [3:0][7:0]  overflow_slot_task;
  logic [3:0][34:0] overflow_slot_line;
  logic [3:0]  overflow_slot_epoch;
  logic [1:0]  overflow_priority;
  logic [3:0]  overflow_select;
  logic [1:0]  overflow_choice;
  logic        overflow_start;
  logic        overflow_table_read;
  logic        overflow_epoch;
  logic        overflow_clk;

  assign overflow_park = append_go & append_overflow;

  always_comb begin
    overflow_fill = 4'd0;
    overflow_fill[append_bank] = overflow_park;
  end

  for (genvar b = 0; b < 4; b++) begin : g_overflow_slot
    logic slot_clk;

    cdu_clock_gate u_slot_gate (
      .clk(clk),
      .enable(overflow_fill[b]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      overflow_slot_task[b] <= append_task;
      overflow_slot_line[b] <= append_line;
      overflow_slot_epoch[b] <= append_epoch;
    end
  end

  // Round-robin choice among the full slots, as for the append. A slot whose
  // bank's head may be a ninth line waiting for it goes first.
  logic [3:0] overflow_wanted;
  logic [3:0] overflow_candidate;

  assign overflow_wanted = overflow_slot_valid & head_first & head_overflow;
  assign overflow_candidate = overflow_wanted != 4'd0 ? overflow_wanted : overflow_slot_valid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] place;
      place = 2'(b) - overflow_priority;
      overflow_select[b] = overflow_candidate[b];
      for (int c = 0; c < 4; c++) begin
        logic [1:0] other;
        other = 2'(c) - overflow_priority;
        if (other < place) begin
          overflow_select[b] = overflow_select[b] & !overflow_candidate[c];
        end
      end
    end
    overflow_choice = {overflow_select[3] | overflow_select[2], overflow_select[3] | overflow_select[1]};
  end

  // The next slot is taken as the probe before it is granted.
  assign overflow_start = (overflow_state == OVERFLOW_IDLE ||
                           (overflow_state == OVERFLOW_SEND && overflow_probe_grant)) &&
                          overflow_slot_valid != 4'd0;
  assign overflow_table_read = overflow_state == OVERFLOW_READ && !write_valid;

  cdu_clock_gate u_overflow_gate (
    .clk(clk),
    .enable(overflow_start),
    .scan_en(scan_en),
    .gated_clk(overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    overflow_probe_bank <= overflow_choice;
    overflow_probe_task <= overflow_slot_task[overflow_choice];
    overflow_probe_line <= overflow_slot_line[overflow_choice];
    overflow_epoch <= overflow_slot_epoch[overflow_choice];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_state <= OVERFLOW_IDLE;
      overflow_slot_valid <= 4'd0;
      overflow_priority <= 2'd0;
      overflow_mark_valid <= 1'b0;
      overflow_mark_task <= 8'd0;
      overflow_probe_timestamp <= 32'd0;
    end else begin
      overflow_slot_valid <= (overflow_slot_valid & ~(overflow_select & {4{overflow_start}})) | overflow_fill;
      if (overflow_start) begin
        overflow_priority <= overflow_choice + 2'd1;
      end
      overflow_mark_valid <= overflow_park;
      overflow_mark_task <= append_task;
      case (overflow_state)
        OVERFLOW_IDLE: begin
          if (overflow_start) begin
            overflow_state <= OVERFLOW_READ;
          end
        end
        OVERFLOW_READ: begin
          if (overflow_table_read) begin
            overflow_state <= OVERFLOW_WAIT;
          end
        end
        OVERFLOW_WAIT: begin
          overflow_probe_timestamp <= table_read_data[31:0];
          overflow_state <= OVERFLOW_SEND;
        end
        default: begin
          if (overflow_start) begin
            overflow_state <= OVERFLOW_READ;
          end else if (overflow_probe_grant) begin
            overflow_state <= OVERFLOW_IDLE;
          end
        end
      endcase
    end
  end

  assign overflow_probe_request = overflow_state == OVERFLOW_SEND;
  assign overflow_retire_valid = overflow_probe_request & overflow_probe_grant;
  assign overflow_retire_epoch = overflow_epoch;

  // Both counts are incremented once, outside the entries, from the value
  // already read for the append or the begin check.
  logic [3:0] log_count_next;
  logic [3:0] child_count_next;

  assign log_count_next = append_count + 4'd1;
  assign child_count_next = parent_children + 4'd1;

  // state, log count and child count per task
  always_ff @(posedge clk) begin
    for (int t = 0; t < 256; t++) begin
      if (reset) begin
        task_state[t] <= STATE_FREE;
        log_count[t] <= 4'd0;
        child_count[t] <= 4'd0;
      end else begin
        if (begin_started && begin_task == 8'(t)) begin
          task_state[t] <= STATE_RUNNING;
          log_count[t] <= 4'd0;
          child_count[t] <= 4'd0;
        end else begin
          if (walker_task == 8'(t)) begin
            if (walker_abort_start) begin
              task_state[t] <= STATE_ABORTING;
            end else if (walker_commit_start) begin
              task_state[t] <= STATE_COMMITTING;
            end else if (walker_free) begin
              task_state[t] <= STATE_FREE;
            end
          end
          if (append_write && append_task == 8'(t)) begin
            log_count[t] <= log_count_next;
          end
          if (begin_started && append_child && begin_parent == 8'(t)) begin
            child_count[t] <= child_count_next;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live_count <= 9'd0;
    end else begin
      live_count <= live_count + {8'd0, begin_started} - {8'd0, walker_free};
    end
  end

  // task table macro: timestamp in 31:0, parent in 39:32, parent valid in 40
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;

  assign walker_table_grant = walker_table_read && !write_valid && !overflow_table_read;
  assign table_write = write_valid;
  assign table_enable = table_write | overflow_table_read | walker_table_grant;
  assign table_write_data = {23'd0, write_has_parent, write_parent, write_timestamp};

  always_comb begin
    if (table_write) begin
      table_address = write_task;
    end else if (overflow_table_read) begin
      table_address = overflow_probe_task;
    end else begin
      table_address = walker_read_task;
    end
  end

  // bits 63:41 are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_word;
  /* verilator lint_on UNUSEDSIGNAL */

  cdu_sram_256x64 u_table (
    .clk(clk),
    .chip_enable(table_enable),
    .write_enable(table_write),
    .address(table_address),
    .write_data(table_write_data),
    .read_data(table_word)
  );

  assign table_read_data = table_word[40:0];

  // child list macro: eight 8-bit slots per parent
  logic        child_enable;
  logic        child_write;
  logic [7:0]  child_address;
  logic [63:0] child_write_data;

  assign walker_child_grant = walker_child_read && !merge_load && !merge_valid;
  assign child_write = merge_valid;
  assign child_enable = merge_load | merge_valid | walker_child_grant;

  always_comb begin
    if (merge_valid) begin
      child_address = merge_parent;
    end else if (merge_load) begin
      child_address = write_parent;
    end else begin
      child_address = walker_read_task;
    end
  end

  // The slot is decoded into fixed byte selects. A variable-offset write
  // becomes a negative shift in the Yosys netlist, which Verilator misreads.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (merge_slot == 3'(s)) begin
        child_write_data[8 * s +: 8] = merge_task;
      end else begin
        child_write_data[8 * s +: 8] = child_read_data[8 * s +: 8];
      end
    end
  end

  cdu_sram_256x64 u_child (
    .clk(clk),
    .chip_enable(child_enable),
    .write_enable(child_write),
    .address(child_address),
    .write_data(child_write_data),
    .read_data(child_read_data)
  );

  // access log macro: entry task * 8 + i holds the bank and line bits 36:2
  logic        log_enable;
  logic        log_write;
  logic [10:0] log_address;
  logic [38:0] log_write_data;

  assign log_write = append_write;
  assign log_enable = append_write | walker_log_read;
  assign log_address = walker_log_read ? walker_log_address : {append_task, append_count[2:0]};
  assign log_write_data = {2'b00, append_bank, append_line};

  // bits 38:37 are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] log_word;
  /* verilator lint_on UNUSEDSIGNAL */

  cdu_sram_2048x39 u_log (
    .clk(clk),
    .chip_enable(log_enable),
    .write_enable(log_write),
    .address(log_address),
    .write_data(log_write_data),
    .read_data(log_word)
  );

  assign log_read_data = log_word[36:0];

endmodule

// Core port: request buffer, task state check and verdict queue.
// A request is held in a two-entry buffer, so that core_req_ready can come
// from a flop and still allow one transfer per cycle. The head is checked
// against the task state flops and then leaves for a bank, for the begin
// unit, or is refused here. Every accepted request holds a place in the
// verdict queue until its verdict has gone out, which is what lets up to seven
// verdicts arrive in one cycle with no ready from the core.
module cdu_port
  import cdu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic [12:0]  hash_ctrl,

  input  logic         core_req_valid,
  output logic         core_req_ready,
  input  logic [REQ_WIDTH-1:0] core_req_data,
  output logic         core_verdict_valid,
  output logic [VERDICT_WIDTH-1:0] core_verdict_data,

  input  logic [255:0] task_running,
  input  logic [255:0] task_aborting,
  input  logic         task_freed,
  input  logic [7:0]   freed_task,

  output logic         head_lookup,
  output logic         head_running,
  output logic         head_begin,
  output logic [1:0]   head_bank,
  output logic         head_write,
  output logic         head_nonspec,
  output logic [TAG_WIDTH-1:0] head_tag,
  output logic [TASK_WIDTH-1:0] head_task,
  output logic [TIMESTAMP_WIDTH-1:0] head_timestamp,
  output logic [LINE_WIDTH-1:0] head_line,
  input  logic         lookup_grant,
  input  logic         begin_grant,

  input  logic [3:0]   bank_verdict_valid,
  input  logic [63:0]  bank_verdict_data,
  input  logic         begin_verdict_valid,
  input  logic [15:0]  begin_verdict_data,
  input  logic         append_verdict_valid,
  input  logic [15:0]  append_verdict_data,

  output logic         outstanding
);

  localparam int ENTRY_WIDTH = 87;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int INPUTS = 7;

  // request decode at the input
  logic [2:0]  in_op;
  logic [36:0] in_line;
  logic        in_lookup;
  logic        in_begin;
  logic        in_write;
  logic        in_nonspec;
  logic [1:0]  in_bank;

  assign in_op = core_req_data[83:81];
  assign in_line = core_req_data[36:0];

  always_comb begin
    in_lookup = 1'b0;
    in_begin = 1'b0;
    in_write = 1'b0;
    in_nonspec = 1'b0;
    case (in_op)
      OP_READ: in_lookup = 1'b1;
      OP_WRITE: begin
        in_lookup = 1'b1;
        in_write = 1'b1;
      end
      OP_BEGIN: in_begin = 1'b1;
      OP_NSREAD: begin
        in_lookup = 1'b1;
        in_nonspec = 1'b1;
      end
      OP_NSWRITE: begin
        in_lookup = 1'b1;
        in_write = 1'b1;
        in_nonspec = 1'b1;
      end
      default: ;
    endcase
  end

  // The hash register can only change while no request is held, so the
  // bank is taken here, at the input.
  always_comb begin
    in_bank = in_line[1:0];
    for (int k = 0; k < 13; k++) begin
      if (hash_ctrl[k]) begin
        in_bank = in_bank ^ in_line[11 + 2 * k -: 2];
      end
    end
  end

  logic [ENTRY_WIDTH-1:0] in_entry;

  assign in_entry = {in_lookup, in_begin, in_write, in_nonspec, in_bank, core_req_data[80:0]};

  // two-entry request buffer, head in entry 0
  logic [ENTRY_WIDTH-1:0] entry0;
  logic [ENTRY_WIDTH-1:0] entry1;
  logic [1:0]             buffer_count;
  logic                   accept;
  logic                   consume;
  logic                   entry0_load;
  logic                   entry1_load;
  logic [1:0]             buffer_count_next;
  logic [ENTRY_WIDTH-1:0] entry0_next;

  assign accept = core_req_valid & core_req_ready;
  assign entry0_load = consume ? (buffer_count == 2'd2 || accept) : (buffer_count == 2'd0 && accept);
  assign entry1_load = accept && ((buffer_count == 2'd2 && consume) || (buffer_count == 2'd1 && !consume));
  assign entry0_next = (consume && buffer_count == 2'd2) ? entry1 : in_entry;
  assign buffer_count_next = buffer_count + {1'b0, accept} - {1'b0, consume};

  logic entry0_clk;
  logic entry1_clk;

  cdu_clock_gate u_entry0_gate (
    .clk(clk),
    .enable(entry0_load),
    .scan_en(scan_en),
    .gated_clk(entry0_clk)
  );

  cdu_clock_gate u_entry1_gate (
    .clk(clk),
    .enable(entry1_load),
    .scan_en(scan_en),
    .gated_clk(entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= entry0_next;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= in_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  // A request still waiting here when its task's report is taken belongs to
  // the old task, so it is marked and later refused with aborting, even if
  // the ID has begun again. One taken on that same edge is already new.
  logic stale0;
  logic stale1;
  logic stale0_next;

  assign stale0_next = (consume && buffer_count == 2'd2) ? stale1 | (task_freed && entry1[76:69] == freed_task) : 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      stale0 <= 1'b0;
      stale1 <= 1'b0;
    end else begin
      if (entry0_load) begin
        stale0 <= stale0_next;
      end else begin
        stale0 <= stale0 | (task_freed && entry0[76:69] == freed_task);
      end
      if (entry1_load) begin
        stale1 <= 1'b0;
      end else begin
        stale1 <= stale1 | (task_freed && entry1[76:69] == freed_task);
      end
    end
  end

  // head fields
  logic head_valid;
  logic head_is_lookup;
  logic head_is_begin;

  assign head_valid = buffer_count != 2'd0;
  assign head_is_lookup = entry0[86];
  assign head_is_begin = entry0[85];
  assign head_write = entry0[84];
  assign head_nonspec = entry0[83];
  assign head_bank = entry0[82:81];
  assign head_tag = entry0[80:77];
  assign head_task = entry0[76:69];
  assign head_timestamp = entry0[68:37];
  assign head_line = entry0[36:0];

  // Task state check. It runs beside the bank arbitration and only gates the
  // send, to keep the 256-way state read off the arbitration path.
  logic head_aborting;
  logic refuse_valid;
  logic [15:0] refuse_data;

  assign head_running = task_running[head_task] & !stale0;
  assign head_aborting = task_aborting[head_task] | stale0;
  assign head_lookup = head_valid & head_is_lookup;
  assign head_begin = head_valid & head_is_begin;
  assign refuse_valid = head_valid & !head_is_begin & !(head_is_lookup & head_running);

  always_comb begin
    if (head_is_lookup && head_aborting) begin
      refuse_data = {head_tag, STATUS_ABORTING, head_task};
    end else begin
      refuse_data = {head_tag, STATUS_ERROR, 8'd0};
    end
  end

  assign consume = refuse_valid | (head_lookup & head_running & lookup_grant) | (head_begin & begin_grant);

  // verdict inputs, banks first
  logic [INPUTS-1:0]       input_valid;
  logic [INPUTS-1:0][15:0] input_data;

  assign input_valid = {refuse_valid, begin_verdict_valid, append_verdict_valid, bank_verdict_valid};
  assign input_data = {refuse_data, begin_verdict_data, append_verdict_data, bank_verdict_data};

  logic [INPUTS-1:0][2:0] input_rank;
  logic [2:0]             input_total;

  // Each rank is its own count of the earlier inputs, to avoid a carry chain.
  always_comb begin
    for (int k = 0; k < INPUTS; k++) begin
      input_rank[k] = 3'd0;
      for (int j = 0; j < INPUTS - 1; j++) begin
        if (j < k) begin
          input_rank[k] = input_rank[k] + {2'b00, input_valid[j]};
        end
      end
    end
    input_total = 3'd0;
    for (int k = 0; k < INPUTS; k++) begin
      input_total = input_total + {2'b00, input_valid[k]};
    end
  end

  // verdict store
  logic [QUEUE_DEPTH-1:0][15:0] store;
  logic [COUNT_WIDTH-1:0]       store_count;
  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic                         from_store;
  logic [2:0]                   store_writes;
  logic                         output_valid_next;
  logic [15:0]                  output_data_next;

  assign from_store = store_count != '0;

  always_comb begin
    output_valid_next = from_store | (input_valid != '0);
    output_data_next = from_store ? store[read_pointer] : 16'd0;
    for (int k = 0; k < INPUTS; k++) begin
      if (!from_store && input_valid[k] && input_rank[k] == 3'd0) begin
        output_data_next = input_data[k];
      end
    end
  end

  // When the store is empty the first arrival bypasses it.
  assign store_writes = (from_store || input_total == 3'd0) ? input_total : input_total - 3'd1;

  logic [QUEUE_DEPTH-1:0]       store_load;
  logic [QUEUE_DEPTH-1:0][15:0] store_next;

  // Each slot takes the arrival whose rank equals its distance from the write
  // pointer, one more when the first arrival bypasses. That target comes from
  // flops, so the late valids only pass a compare and one select.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [POINTER_WIDTH-1:0] distance;
      logic [COUNT_WIDTH-1:0]   target;
      distance = POINTER_WIDTH'(i) - write_pointer;
      target = COUNT_WIDTH'(distance) + COUNT_WIDTH'(!from_store);
      store_load[i] = target < COUNT_WIDTH'(input_total);
      store_next[i] = 16'd0;
      for (int k = 0; k < INPUTS; k++) begin
        if (input_valid[k] && COUNT_WIDTH'(input_rank[k]) == target) begin
          store_next[i] = store_next[i] | input_data[k];
        end
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_store
    logic store_clk;

    cdu_clock_gate u_store_gate (
      .clk(clk),
      .enable(store_load[i]),
      .scan_en(scan_en),
      .gated_clk(store_clk)
    );

    logic [15:0] value;

    always_ff @(posedge store_clk) begin
      value <= store_next[i];
    end

    assign store[i] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      store_count <= store_count + COUNT_WIDTH'(store_writes) - COUNT_WIDTH'(from_store);
      read_pointer <= read_pointer + POINTER_WIDTH'(from_store);
      write_pointer <= write_pointer + POINTER_WIDTH'(store_writes);
    end
  end

  // verdict output
  always_ff @(posedge clk) begin
    if (reset) begin
      core_verdict_valid <= 1'b0;
      core_verdict_data <= 16'd0;
    end else begin
      core_verdict_valid <= output_valid_next;
      core_verdict_data <= output_valid_next ? output_data_next : 16'd0;
    end
  end

  // Places are reserved at acceptance and released when the verdict leaves.
  logic [COUNT_WIDTH-1:0] reserved;
  logic [COUNT_WIDTH-1:0] reserved_next;

  assign reserved_next = reserved + COUNT_WIDTH'(accept) - COUNT_WIDTH'(output_valid_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      core_req_ready <= 1'b0;
    end else begin
      reserved <= reserved_next;
      core_req_ready <= init_done && buffer_count_next != 2'd2 && reserved_next < COUNT_WIDTH'(QUEUE_DEPTH);
    end
  end

  assign outstanding = reserved != '0;

endmodule

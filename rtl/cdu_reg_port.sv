// Register port: four-phase handshake from reg_clk into clk, and the registers.
// The request and its data are registered in reg_clk, the request is
// synchronized into clk, and the held data is read only while the
// synchronized request is 1. The access is done in clk, the acknowledge is
// synchronized back, and read data is captured in reg_clk when it rises.
// After a core reset the clk side does no access until it has seen the
// request low, and tells the reg_clk side so through a third synchronizer.
// The reg_clk side then takes no acknowledge and drops a request that is not
// yet acknowledged, so the access is sent again and done after the reset.
module cdu_reg_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [12:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic        init_done,
  input  logic [8:0]  live_count,
  input  logic        walker_busy,
  input  logic        hash_busy,
  input  logic        abort_done,
  input  logic        commit_done,
  input  logic [3:0]  verdict_valid,
  input  logic [63:0] verdict_data,
  output logic [12:0] hash_ctrl
);

  import cdu_pkg::*;

  // reg_clk side: request and held data
  logic        request;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [12:0] request_wdata;
  logic        request_load;
  logic        request_clk;
  logic        ack_sync;
  logic        restart_clk_domain;
  logic        restart_sync;
  logic        take;
  logic        ack_clk_domain;
  logic [31:0] rdata_clk_domain;
  logic        error_clk_domain;

  // The data follows the inputs until the request is registered and is then
  // held, so it is captured on the same edge as the request, whichever edge
  // that is. A reset clears the request first and the data one edge later, as
  // a falling request does, so the data never changes while the clk side may
  // still read it.
  assign request_load = !request;

  cdu_clock_gate u_request_gate (
    .clk(reg_clk),
    .enable(request_load),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reg_reset) begin
      request_write <= 1'b0;
      request_addr <= 4'd0;
      request_wdata <= 13'd0;
    end else begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  cdu_sync u_ack_sync (
    .clk(reg_clk),
    .async_in(ack_clk_domain),
    .sync_out(ack_sync)
  );

  cdu_sync u_restart_sync (
    .clk(reg_clk),
    .async_in(restart_clk_domain),
    .sync_out(restart_sync)
  );

  // The acknowledge falls only when both the request and the returned
  // acknowledge are low, so a clk-only reset cannot make it fall early. While
  // the clk side restarts, a request not yet acknowledged is held low.
  assign take = ack_sync && request && !reg_ack && !restart_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
    end else begin
      request <= reg_req && (reg_ack || !restart_sync);
      if (take) begin
        reg_ack <= 1'b1;
        reg_rdata <= rdata_clk_domain;
        reg_error <= error_clk_domain;
      end else if (!ack_sync && !request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // clk side
  logic request_sync;
  logic perform;

  cdu_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign perform = request_sync & !ack_clk_domain & !restart_clk_domain;

  // Set by a core reset, and cleared once the request is seen low, so that no
  // request held across the reset is done until the reg_clk side sends it
  // again.
  always_ff @(posedge clk) begin
    if (reset) begin
      restart_clk_domain <= 1'b1;
    end else if (!request_sync) begin
      restart_clk_domain <= 1'b0;
    end
  end

  // counters
  logic [31:0] abort_count;
  logic [31:0] commit_count;
  logic [31:0] conflict_count;
  logic [2:0]  conflicts;

  always_comb begin
    conflicts = 3'd0;
    for (int p = 0; p < 4; p++) begin
      if (verdict_valid[p] && (verdict_data[16 * p + 8 +: 4] == STATUS_GRANTED_ABORTED ||
                               verdict_data[16 * p + 8 +: 4] == STATUS_CAPACITY_ABORTED)) begin
        conflicts = conflicts + 3'd1;
      end
    end
  end

  logic abort_clk;
  logic commit_clk;
  logic conflict_clk;

  cdu_clock_gate u_abort_gate (
    .clk(clk),
    .enable(abort_done | reset),
    .scan_en(scan_en),
    .gated_clk(abort_clk)
  );

  cdu_clock_gate u_commit_gate (
    .clk(clk),
    .enable(commit_done | reset),
    .scan_en(scan_en),
    .gated_clk(commit_clk)
  );

  cdu_clock_gate u_conflict_gate (
    .clk(clk),
    .enable(conflicts != 3'd0 || reset),
    .scan_en(scan_en),
    .gated_clk(conflict_clk)
  );

  always_ff @(posedge abort_clk) begin
    if (reset) begin
      abort_count <= 32'd0;
    end else begin
      abort_count <= abort_count + 32'd1;
    end
  end

  always_ff @(posedge commit_clk) begin
    if (reset) begin
      commit_count <= 32'd0;
    end else begin
      commit_count <= commit_count + 32'd1;
    end
  end

  always_ff @(posedge conflict_clk) begin
    if (reset) begin
      conflict_count <= 32'd0;
    end else begin
      conflict_count <= conflict_count + {29'd0, conflicts};
    end
  end

  // access
  logic [31:0] read_value;
  logic        access_error;
  logic        hash_write;

  always_comb begin
    read_value = 32'd0;
    access_error = request_write;
    hash_write = 1'b0;
    case (request_addr)
      REG_HASH_CTRL: begin
        read_value = {19'd0, hash_ctrl};
        access_error = request_write & hash_busy;
        hash_write = request_write & !hash_busy;
      end
      REG_STATUS: read_value = {21'd0, init_done, walker_busy, live_count};
      REG_ABORT_COUNT: read_value = abort_count;
      REG_COMMIT_COUNT: read_value = commit_count;
      REG_CONFLICT_COUNT: read_value = conflict_count;
      default: access_error = 1'b1;
    endcase
    if (access_error) begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_clk_domain <= 1'b0;
      hash_ctrl <= 13'd0;
    end else begin
      ack_clk_domain <= request_sync & !restart_clk_domain;
      if (perform && hash_write) begin
        hash_ctrl <= request_wdata;
      end
    end
  end

  // The result is not reset: an acknowledge that reached the reg_clk side
  // before the reset did is taken there with the result it was sent with.
  always_ff @(posedge clk) begin
    if (perform) begin
      rdata_clk_domain <= read_value;
      error_clk_domain <= access_error;
    end
  end

endmodule

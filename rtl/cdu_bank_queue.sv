// Request queue of a bank with one clock-gated register per entry and one-hot pointers
module cdu_bank_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             pending,
  output logic [WIDTH-1:0] head,
  output logic             credit
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // entry storage
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    cdu_clock_gate u_gate (
      .clk(clk),
      .enable(push & write_pointer[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= push_data;
    end

    assign entry[e] = data;
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      occupied <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      occupied <= (occupied | (write_pointer & {DEPTH{push}})) & ~(read_pointer & {DEPTH{pop}});
      credit <= pop;
    end
  end

  assign pending = |occupied;

  // head entry
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry[e] & {WIDTH{read_pointer[e]}});
    end
  end

endmodule

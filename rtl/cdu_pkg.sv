// Shared field codes of the conflict detection unit
package cdu_pkg;

  // request ops
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_BEGIN = 3'd2;
  localparam logic [2:0] OP_NSREAD = 3'd3;
  localparam logic [2:0] OP_NSWRITE = 3'd4;

  // verdict status
  localparam logic [3:0] STATUS_GRANTED = 4'd0;
  localparam logic [3:0] STATUS_GRANTED_ABORTED = 4'd1;
  localparam logic [3:0] STATUS_CAPACITY = 4'd2;
  localparam logic [3:0] STATUS_CAPACITY_ABORTED = 4'd3;
  localparam logic [3:0] STATUS_ABORTING = 4'd4;
  localparam logic [3:0] STATUS_LOG_OVERFLOW = 4'd5;
  localparam logic [3:0] STATUS_CHILD_FULL = 4'd6;
  localparam logic [3:0] STATUS_ERROR = 4'd7;

  // report kinds
  localparam logic [1:0] REPORT_ABORT = 2'd1;
  localparam logic [1:0] REPORT_COMMIT = 2'd2;

  // request fields
  localparam int REQ_WIDTH = 84;
  localparam int VERDICT_WIDTH = 16;
  localparam int LINE_WIDTH = 37;
  localparam int BANK_LINE_WIDTH = 35;
  localparam int TIMESTAMP_WIDTH = 32;
  localparam int TASK_WIDTH = 8;
  localparam int TAG_WIDTH = 4;

  // register addresses
  localparam logic [3:0] REG_HASH_CTRL = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd1;
  localparam logic [3:0] REG_ABORT_COUNT = 4'd2;
  localparam logic [3:0] REG_COMMIT_COUNT = 4'd3;
  localparam logic [3:0] REG_CONFLICT_COUNT = 4'd4;

endpackage

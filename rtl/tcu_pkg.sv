// Shared widths and codes
package tcu_pkg;

  // Each unit uses only some of these constants
  /* verilator lint_off UNUSEDPARAM */

  // Sizes
  localparam int GROUPS = 8;
  localparam int GROUP_W = 3;
  localparam int TABLE_W = 3;
  localparam int INDEX_W = 15;
  localparam int KEY_W = GROUP_W + TABLE_W + INDEX_W;
  localparam int MASK_W = 16;
  localparam int ENTRY_W = 128;
  localparam int HEADER_W = 64;
  localparam int SLOT_W = 10;
  localparam int TAG_W = 6;
  localparam int DESC_W = 28;

  // Stage-group operations
  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESTORE = 2'd2;

  // Return latency register
  localparam logic [3:0] RTN_LATENCY_MIN = 4'd2;
  localparam logic [3:0] RTN_LATENCY_MAX = 4'd15;
  localparam logic [3:0] RTN_LATENCY_RESET = 4'd4;

  // Protocol error causes
  localparam logic [1:0] CAUSE_RESERVED = 2'd1;
  localparam logic [1:0] CAUSE_TAG_MISMATCH = 2'd2;
  localparam logic [1:0] CAUSE_TOO_LONG = 2'd3;

  // Transaction outcomes
  localparam logic [1:0] OUTCOME_COMMITTED = 2'd1;
  localparam logic [1:0] OUTCOME_REJECTED = 2'd2;
  localparam logic [1:0] OUTCOME_PROTOCOL = 2'd3;

  /* verilator lint_on UNUSEDPARAM */

endpackage

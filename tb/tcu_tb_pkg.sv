// Ivinghoe-TCU testbench definitions

`timescale 1ns / 1ps

package tcu_tb_pkg;

  localparam int NONE = 'hFFFFFF;

  // Command opcodes written by the reference model
  localparam int CMD_HEADER = 'h00;
  localparam int CMD_STREAM = 'h01;
  localparam int CMD_WAIT_ACCEPTED = 'h02;
  localparam int CMD_WAIT_IDLE = 'h03;
  localparam int CMD_AXI_WRITE = 'h04;
  localparam int CMD_AXI_READ = 'h05;
  localparam int CMD_RESET_CORE = 'h06;
  localparam int CMD_RESET_AXI = 'h07;
  localparam int CMD_CHECK_IMAGE = 'h08;
  localparam int CMD_OUTCOME = 'h09;
  localparam int CMD_RATE = 'h0A;
  localparam int CMD_WAIT_CYCLES = 'h0B;
  localparam int CMD_CHECK_FLIPS = 'h0C;
  localparam int CMD_READ_RACE = 'h0D;
  localparam int CMD_EXPECT_IRQ = 'h0E;
  localparam int CMD_EXPECT_FATAL = 'h0F;
  localparam int CMD_EXPECT_EVENT = 'h10;
  localparam int CMD_CHECK_STATUS = 'h11;
  localparam int CMD_MARK = 'h12;
  localparam int CMD_END = 'h13;
  localparam int CMD_CHECK_COUNTERS = 'h14;
  localparam int CMD_WAIT_RESTORE = 'h15;
  localparam int CMD_AXI_PRESSURE = 'h16;
  localparam int CMD_CHECK_GAP = 'h17;
  localparam int CMD_WATCH_STALLS = 'h18;

  // Flags of CMD_CHECK_COUNTERS: the model's figure is exact, else a lower bound
  localparam int ENTRIES_EXACT = 1;
  localparam int ROLLBACKS_EXACT = 2;

  localparam int WRITE_WHILE_BUSY = 1;
  localparam int WRITE_ANY_RESPONSE = 2;

  localparam int EVENT_COPY = 1;
  localparam int EVENT_REISSUE = 2;
  localparam int EVENT_FATAL_FLIP = 3;
  localparam int EVENT_WRITER_PASSED = 4;
  localparam int EVENT_INGEST_HELD = 5;

  // Transaction outcome classes
  localparam int COMMITTED = 1;
  localparam int REJECTED = 2;
  localparam int DISCARDED = 3;
  localparam int INDETERMINATE = 4;
  localparam int LOST = 5;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h5443_5501;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_RTN_LATENCY = 12'h008;
  localparam logic [11:0] REG_FLIP_GAP = 12'h00C;
  localparam logic [11:0] REG_COMMITTED = 12'h020;
  localparam logic [11:0] REG_REJECTED = 12'h024;
  localparam logic [11:0] REG_PROTOCOL_ERRORS = 12'h028;
  localparam logic [11:0] REG_ENTRIES = 12'h02C;
  localparam logic [11:0] REG_FLIPS = 12'h030;
  localparam logic [11:0] REG_ROLLBACKS = 12'h034;
  localparam logic [11:0] REG_OUTCOME_SELECT = 12'h050;
  localparam logic [11:0] REG_OUTCOME_A = 12'h054;
  localparam logic [11:0] REG_OUTCOME_B = 12'h058;

  localparam logic [1:0] RESP_OKAY = 2'd0;

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESTORE = 2'd2;

  // The stage rejects a WRITE carrying this byte in byte 15, and a RESTORE carrying the fatal one
  localparam logic [7:0] REJECT_MARK = 8'hEE;
  localparam logic [7:0] FATAL_MARK = 8'hFA;

  localparam int STAGING_SLOTS = 1024;

  // Record word: upd_data, offer gap, transaction, previous writer of the entry, walk successor, flags
  typedef struct packed {
    logic [7:0] spare;
    logic [7:0] flags;
    logic [23:0] walk_next;
    logic [23:0] previous_same_key;
    logic [23:0] transaction;
    logic [7:0] gap;
    logic [255:0] upd_data;
  } record_t;

  typedef struct packed {
    logic [31:0] spare;
    logic [23:0] error_record;
    logic [7:0] epoch;
    logic reserved;
    logic [5:0] tag;
    logic [7:0] group_mask;
    logic [2:0] rejected_group;
    logic [1:0] cause;
    logic [3:0] outcome;
    logic [15:0] count;
    logic [23:0] first;
  } transaction_t;

  typedef struct packed {
    logic [9:0] spare;
    logic known;
    logic [20:0] key;
    logic [127:0] value;
  } image_t;

  int unsigned bench_cycle;

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL cycle %0d: %s", bench_cycle, reason);
    $fatal(1, "bench failure");
  endfunction

  function automatic logic [63:0] splitmix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Start-up content of a stage entry, the same pattern as the reference model
  function automatic logic [127:0] initial_value(logic [20:0] key);
    logic [127:0] value;
    logic [7:0] top;
    value = {splitmix64({43'd0, key} + 64'h1_0000_0000), splitmix64({43'd0, key})};
    top = value[127:120];
    if (key[17:15] == 3'd7 && key[14:0] >= 15'h7F00) begin
      top = FATAL_MARK;
    end else if (top == REJECT_MARK || top == FATAL_MARK) begin
      top = 8'h00;
    end
    value[127:120] = top;
    return value;
  endfunction

  function automatic logic [127:0] expand_mask(logic [15:0] mask);
    logic [127:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[8 * i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  function automatic logic [127:0] merge(logic [127:0] base, logic [127:0] data, logic [15:0] mask);
    logic [127:0] bits;
    bits = expand_mask(mask);
    return (base & ~bits) | (data & bits);
  endfunction

  function automatic logic [63:0] attribution_hash(logic [20:0] key, logic [15:0] mask, logic [127:0] data);
    logic [127:0] masked;
    logic [63:0] high;
    masked = data & expand_mask(mask);
    high = masked[127:64];
    return masked[63:0] ^ {high[46:0], high[63:47]} ^ ({43'd0, key} << 43) ^ ({48'd0, mask} << 27);
  endfunction

  function automatic string field_text(logic [223:0] fields, int words);
    string text;
    logic [7:0] character;
    text = "";
    for (int word = 0; word < words; word++) begin
      for (int position = 3; position >= 0; position--) begin
        character = fields[32 * word + 8 * position +: 8];
        if (character != 0) begin
          text = {text, string'(character)};
        end
      end
    end
    return text;
  endfunction

endpackage

// Response tracker

module tcu_tracker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_valid,
  input  logic         issue_ver,

  input  logic         op_valid,
  input  logic         op_restore,
  input  logic         op_ver,
  input  logic [9:0]   op_slot,
  input  logic [6:0]   op_position,
  input  logic [2:0]   op_group,

  input  logic [3:0]   rtn_latency,
  input  logic         return_ok,
  input  logic [127:0] return_data,

  output logic         undo_wr_valid,
  output logic [9:0]   undo_wr_slot,
  output logic [127:0] undo_wr_data,

  output logic         reject,
  output logic [6:0]   reject_position,
  output logic [2:0]   reject_group,
  output logic         restore_failed,
  output logic         entries_event,
  output logic [31:0]  window,
  output logic [1:0]   ver_idle
);

  typedef struct packed {
    logic       restore;
    logic       ver;
    logic [9:0] slot;
    logic [6:0] position;
    logic [2:0] group;
  } response_t;

  // Stage i holds the op that left the op register i + 1 cycles ago. The op reaches the pins after three
  // stations and its answer returns through three more, so tap RTN_LATENCY holds the op answered now.
  localparam int FixedDepth = 5;
  localparam int TapDepth = 16;

  logic      fixed_valid_q [FixedDepth];
  response_t fixed_q [FixedDepth];
  logic      tap_valid_q [TapDepth];
  response_t tap_q [TapDepth];

  logic      response_valid;
  response_t response;

  logic [4:0] outstanding_q [2];
  logic [4:0] outstanding_next [2];
  logic [31:0] window_q;
  logic        entries_event_q;
  logic [1:0]  ver_idle_q;

  // Shift the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < FixedDepth; i++) begin
        fixed_valid_q[i] <= 1'b0;
      end
      for (int i = 0; i < TapDepth; i++) begin
        tap_valid_q[i] <= 1'b0;
      end
    end else begin
      fixed_valid_q[0] <= op_valid;
      for (int i = 1; i < FixedDepth; i++) begin
        fixed_valid_q[i] <= fixed_valid_q[i-1];
      end
      tap_valid_q[0] <= fixed_valid_q[FixedDepth-1];
      for (int i = 1; i < TapDepth; i++) begin
        tap_valid_q[i] <= tap_valid_q[i-1];
      end
    end
  end

  // Shift the records with the valid bits; a record is read only under its valid bit
  always_ff @(posedge clk) begin
    fixed_q[0] <= '{restore: op_restore, ver: op_ver, slot: op_slot, position: op_position, group: op_group};
    for (int i = 1; i < FixedDepth; i++) begin
      fixed_q[i] <= fixed_q[i-1];
    end
    tap_q[0] <= fixed_q[FixedDepth-1];
    for (int i = 1; i < TapDepth; i++) begin
      tap_q[i] <= tap_q[i-1];
    end
  end

  // Select the response due in this cycle
  assign response_valid = tap_valid_q[rtn_latency];
  assign response = tap_q[rtn_latency];

  // Write the old entry to the undo log
  assign undo_wr_valid = response_valid & !response.restore;
  assign undo_wr_slot = response.slot;
  assign undo_wr_data = return_data;

  // Decode the outcome
  assign reject = response_valid & !response.restore & !return_ok;
  assign reject_position = response.position;
  assign reject_group = response.group;
  assign restore_failed = response_valid & response.restore & !return_ok;

  // Count outstanding ops per ver
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      outstanding_next[v] = outstanding_q[v];
      if (issue_valid && issue_ver == v[0]) begin
        outstanding_next[v] = outstanding_next[v] + 5'd1;
      end
      if (response_valid && response.ver == v[0]) begin
        outstanding_next[v] = outstanding_next[v] - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q[0] <= 5'd0;
      outstanding_q[1] <= 5'd0;
      ver_idle_q <= 2'b11;
    end else begin
      outstanding_q[0] <= outstanding_next[0];
      outstanding_q[1] <= outstanding_next[1];
      ver_idle_q[0] <= outstanding_next[0] == 5'd0;
      ver_idle_q[1] <= outstanding_next[1] == 5'd0;
    end
  end

  // Keep the recent WRITE outcomes, newest in bit 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_q <= '1;
      entries_event_q <= 1'b0;
    end else begin
      if (undo_wr_valid) begin
        window_q <= {window_q[30:0], return_ok};
      end
      entries_event_q <= undo_wr_valid & return_ok;
    end
  end

  assign window = window_q;
  assign entries_event = entries_event_q;
  assign ver_idle = ver_idle_q;

endmodule

// Stage-group port station
module tcu_port_station
  import tcu_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         rtn_latency,

  // From the quarter station
  input  logic               in_valid,
  input  logic [1:0]         in_group,
  input  logic [1:0]         in_kind,
  input  logic               in_ver,
  input  logic [TABLE_W-1:0] in_table,
  input  logic [INDEX_W-1:0] in_index,
  input  logic [MASK_W-1:0]  in_mask,
  input  logic [ENTRY_W-1:0] in_data,
  input  logic               in_version,

  // Stage-group pins
  output logic [1:0]         wr_op,
  output logic               wr_ver,
  output logic [TABLE_W-1:0] wr_table,
  output logic [INDEX_W-1:0] wr_index,
  output logic [MASK_W-1:0]  wr_mask,
  output logic [ENTRY_W-1:0] wr_data,
  output logic               version,
  input  logic               rtn_ok,
  input  logic [ENTRY_W-1:0] rtn_data,

  // To the quarter station
  output logic               out_valid,
  output logic               out_ok,
  output logic [ENTRY_W-1:0] out_data
);

  localparam logic [1:0] PORT = GROUP[1:0];

  logic               take;
  logic               op_gated_clk;
  logic [1:0]         op_q;
  logic               ver_q;
  logic [TABLE_W-1:0] table_q;
  logic [INDEX_W-1:0] index_q;
  logic [MASK_W-1:0]  mask_q;
  logic [ENTRY_W-1:0] data_q;
  logic               version_q;
  logic [14:0]        issued_q;
  logic [15:0]        issued;
  logic               expect_now;
  logic               rtn_load;
  logic               rtn_gated_clk;
  logic               valid_q;
  logic               ok_q;
  logic [ENTRY_W-1:0] rtn_q;

  // Select this port's operations
  assign take = in_valid && (in_group == PORT);

  // Drive the operation code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_q <= OP_IDLE;
    end else if (take) begin
      op_q <= in_kind;
    end else begin
      op_q <= OP_IDLE;
    end
  end

  // Hold the operation fields between operations
  tcu_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (op_gated_clk)
  );

  always_ff @(posedge op_gated_clk) begin
    ver_q <= in_ver;
    table_q <= in_table;
    index_q <= in_index;
    mask_q <= in_mask;
    data_q <= in_data;
  end

  // Drive the version
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      version_q <= 1'b0;
    end else begin
      version_q <= in_version;
    end
  end

  // Track operations driven on the port
  // Bit k of issued is set k cycles after an operation was on the pins.
  assign issued = {issued_q, op_q != OP_IDLE};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= '0;
    end else begin
      issued_q <= issued[14:0];
    end
  end

  assign expect_now = issued[rtn_latency];

  // Register the expected response, zero otherwise
  // The data registers are loaded with a response, cleared in the cycle after it and
  // during reset, so that they read zero whenever no response is held and the merge
  // upstream can be a plain OR.
  assign rtn_load = expect_now || valid_q || !rst_n;

  tcu_clock_gate u_rtn_gate (
    .clk         (clk),
    .enable      (rtn_load),
    .test_enable (scan_en),
    .gated_clk   (rtn_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= expect_now;
    end
  end

  always_ff @(posedge rtn_gated_clk) begin
    ok_q <= expect_now && rtn_ok;
    rtn_q <= expect_now ? rtn_data : '0;
  end

  assign wr_op = op_q;
  assign wr_ver = ver_q;
  assign wr_table = table_q;
  assign wr_index = index_q;
  assign wr_mask = mask_q;
  assign wr_data = data_q;
  assign version = version_q;
  assign out_valid = valid_q;
  assign out_ok = ok_q;
  assign out_data = rtn_q;

endmodule

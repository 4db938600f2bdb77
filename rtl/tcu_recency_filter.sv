// Recency filter for evicted last-writer rows

module tcu_recency_filter #(
  parameter  int N_INFLIGHT = 32,
  parameter  int POSITION_W = 8,
  localparam int ID_W = $clog2(N_INFLIGHT),
  localparam int BANK_BITS = 1 << POSITION_W,
  localparam int LOW_W = POSITION_W / 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [POSITION_W-1:0]      test_position0,
  input  logic [POSITION_W-1:0]      test_position1,
  output logic [1:0]                 test_hit,
  input  logic                       insert_valid,
  input  logic [ID_W-1:0]            insert_writer,
  input  logic [POSITION_W-1:0]      insert_position0,
  input  logic [POSITION_W-1:0]      insert_position1,
  input  logic [N_INFLIGHT-1:0]      freed,
  output logic [1:0][N_INFLIGHT-1:0] barrier
);

  // Each half holds one bank per position, so a position selects among 256 bits, not 512
  logic [1:0][BANK_BITS-1:0]  bank0_q;
  logic [1:0][BANK_BITS-1:0]  bank1_q;
  logic [1:0][N_INFLIGHT-1:0] barrier_q;
  logic                       active_q;

  logic [1:0]                 inserting;
  logic [1:0]                 empty;
  logic [BANK_BITS-1:0]       insert_bits0;
  logic [BANK_BITS-1:0]       insert_bits1;
  logic [N_INFLIGHT-1:0]      insert_onehot;
  logic                       same_position0;
  logic                       same_position1;

  assign barrier = barrier_q;

  // Decode a position in two parts
  function automatic logic [BANK_BITS-1:0] decode(input logic [POSITION_W-1:0] position);
    logic [(1 << LOW_W)-1:0]                low;
    logic [(1 << (POSITION_W - LOW_W))-1:0] high;
    logic [BANK_BITS-1:0]                   onehot;
    for (int l = 0; l < (1 << LOW_W); l++) begin
      low[l] = position[LOW_W-1:0] == LOW_W'(l);
    end
    for (int h = 0; h < (1 << (POSITION_W - LOW_W)); h++) begin
      high[h] = position[POSITION_W-1:LOW_W] == (POSITION_W - LOW_W)'(h);
    end
    for (int p = 0; p < BANK_BITS; p++) begin
      onehot[p] = high[p >> LOW_W] && low[p % (1 << LOW_W)];
    end
    return onehot;
  endfunction

  // Decode the insert
  always_comb begin
    insert_bits0 = decode(insert_position0);
    insert_bits1 = decode(insert_position1);
    for (int i = 0; i < N_INFLIGHT; i++) begin
      insert_onehot[i] = insert_writer == ID_W'(i);
    end
  end

  // Test both banks of each half, counting the insert of this cycle as done
  assign same_position0 = test_position0 == insert_position0;
  assign same_position1 = test_position1 == insert_position1;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign inserting[h] = insert_valid && active_q == 1'(h);
    assign empty[h] = barrier_q[h] == '0;
    assign test_hit[h] = (bank0_q[h][test_position0] || (inserting[h] && same_position0))
                         && (bank1_q[h][test_position1] || (inserting[h] && same_position1));
  end

  // Clear a half whose barrier is empty, because every writer behind its bits has been issued
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      bank0_q[h] <= ({BANK_BITS{!empty[h]}} & bank0_q[h]) | ({BANK_BITS{inserting[h]}} & insert_bits0);
      bank1_q[h] <= ({BANK_BITS{!empty[h]}} & bank1_q[h]) | ({BANK_BITS{inserting[h]}} & insert_bits1);
    end
  end

  // Track the writers behind each half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        barrier_q[h] <= (barrier_q[h] | ({N_INFLIGHT{inserting[h]}} & insert_onehot)) & ~freed;
      end
    end
  end

  // Move inserts to the other half once it has drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (empty[!active_q] && !empty[active_q]) begin
      active_q <= !active_q;
    end
  end

endmodule

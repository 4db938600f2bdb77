// Oldest-ready pick

module tcu_pick
  import tcu_pkg::*;
#(
  parameter  int N_INFLIGHT = 32,
  localparam int ID_W = $clog2(N_INFLIGHT)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [N_INFLIGHT-1:0]                 eligible,
  input  logic [N_INFLIGHT-1:0]                 allocated,
  input  logic [N_INFLIGHT-1:0][N_INFLIGHT-1:0] dependency,
  input  logic [N_INFLIGHT-1:0][N_INFLIGHT-1:0] older_ids,
  input  logic [N_INFLIGHT-1:0][SLOT_W-1:0]     head,
  input  logic [N_INFLIGHT-1:0][TAG_W-1:0]      tag,
  input  logic [N_INFLIGHT-1:0]                 discard,
  input  logic [N_INFLIGHT-1:0][1:0]            cause,
  output logic                                  pick_valid,
  output logic [ID_W-1:0]                       pick_id,
  output logic [SLOT_W-1:0]                     pick_head,
  output logic [TAG_W-1:0]                      pick_tag,
  output logic                                  pick_discard,
  output logic [1:0]                            pick_cause,
  input  logic                                  pick_take,
  output logic [N_INFLIGHT-1:0]                 taken
);

  // Candidates hold every ID that is ready once the presented pick has been taken
  logic [N_INFLIGHT-1:0]                 candidate_q;
  logic [N_INFLIGHT-1:0]                 pick_onehot_q;

  logic                                  advance;
  logic [N_INFLIGHT-1:0][N_INFLIGHT-1:0] blocking;
  logic [N_INFLIGHT-1:0]                 oldest;
  logic [N_INFLIGHT-1:0]                 candidate_hold;
  logic [N_INFLIGHT-1:0]                 candidate_advance;
  logic [ID_W-1:0]                       oldest_id;
  logic [SLOT_W-1:0]                     oldest_head;
  logic [TAG_W-1:0]                      oldest_tag;
  logic                                  oldest_discard;
  logic [1:0]                            oldest_cause;

  // Select a new pick when the presented one is taken or there is none
  assign advance = pick_take || !pick_valid;
  assign taken = {N_INFLIGHT{pick_take}} & pick_onehot_q;

  // Find the live writers that still block each ID, leaving out the presented pick
  always_comb begin
    for (int i = 0; i < N_INFLIGHT; i++) begin
      blocking[i] = dependency[i] & allocated & ~pick_onehot_q;
    end
  end

  // Select the oldest candidate
  always_comb begin
    for (int i = 0; i < N_INFLIGHT; i++) begin
      oldest[i] = candidate_q[i] && (candidate_q & older_ids[i]) == '0;
    end
  end

  // Find the candidates for the cycle after, for both outcomes of this cycle. The advance case counts
  // the ID selected now as taken, which lets a dependent of it be selected in the next cycle.
  always_comb begin
    for (int i = 0; i < N_INFLIGHT; i++) begin
      candidate_hold[i] = eligible[i] && !pick_onehot_q[i] && blocking[i] == '0;
      candidate_advance[i] = eligible[i] && !pick_onehot_q[i] && !oldest[i] && (blocking[i] & ~oldest) == '0;
    end
  end

  // Gather the fields of the selected ID
  always_comb begin
    oldest_id = '0;
    oldest_head = '0;
    oldest_tag = '0;
    oldest_discard = 1'b0;
    oldest_cause = '0;
    for (int i = 0; i < N_INFLIGHT; i++) begin
      oldest_id = oldest_id | ({ID_W{oldest[i]}} & ID_W'(i));
      oldest_head = oldest_head | ({SLOT_W{oldest[i]}} & head[i]);
      oldest_tag = oldest_tag | ({TAG_W{oldest[i]}} & tag[i]);
      oldest_discard = oldest_discard | (oldest[i] & discard[i]);
      oldest_cause = oldest_cause | ({2{oldest[i]}} & cause[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q <= '0;
      pick_valid <= 1'b0;
      pick_onehot_q <= '0;
    end else if (advance) begin
      candidate_q <= candidate_advance;
      pick_valid <= candidate_q != '0;
      pick_onehot_q <= oldest;
    end else begin
      candidate_q <= candidate_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pick_id <= oldest_id;
      pick_head <= oldest_head;
      pick_tag <= oldest_tag;
      pick_discard <= oldest_discard;
      pick_cause <= oldest_cause;
    end
  end

endmodule

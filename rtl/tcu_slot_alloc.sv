// Staging slot allocation

module tcu_slot_alloc (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      group_bit,
  input  logic [3:0]      walk_entry_next,
  input  logic            ready,
  input  logic            reclaim,
  input  logic [3:0][8:0] reclaim_ptr,
  output logic            room,
  output logic [9:0]      slot,
  output logic [3:0]      bank_bit,
  output logic [3:0][8:0] write_ptr,
  output logic [10:0]     free_slots
);

  logic [1:0]      last_bank_q [8];
  logic [1:0]      previous;
  logic            take;

  logic [3:0]      allowed;
  logic [3:0]      walk_free_q;
  logic [1:0]      rank [4];
  logic [3:0][3:0] ahead;
  logic [3:0]      choice;
  logic [1:0]      bank;
  logic [3:0][7:0] row;
  logic [3:0][8:0] used;
  logic [10:0]     used_total;

  // Rank the banks after the group's last one
  always_comb begin
    previous = '0;
    for (int g = 0; g < 8; g++) begin
      previous = previous | ({2{group_bit[g]}} & last_bank_q[g]);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_rank
    assign rank[b] = 2'(b) - previous - 2'd1;
  end

  for (genvar b = 0; b < 4; b++) begin : g_ahead
    for (genvar k = 0; k < 4; k++) begin : g_other
      assign ahead[b][k] = rank[k] < rank[b];
    end
  end

  // Take the first allowed bank in rank order
  for (genvar b = 0; b < 4; b++) begin : g_choice
    assign choice[b] = allowed[b] && (allowed & ahead[b]) == '0;
  end

  assign bank = {choice[3] || choice[2], choice[3] || choice[1]};
  assign bank_bit = choice;

  // Keep a copy of the walk's entry bank beside the choice
  // The copy holds the banks that the walk leaves free at the coming edge, the complement of
  // the staging banks' own register, so that the bank choice starts from local flops and
  // synthesis cannot merge the two. It reloads in every cycle and needs no reset.
  always_ff @(posedge clk) begin
    walk_free_q <= ~walk_entry_next;
  end

  assign room = allowed != '0;

  // Stage the record when a bank allows. A bank's own write needs only its choice, which
  // implies room, so it stays off the wide staging decision.
  assign take = ready && room;
  assign slot = {bank, (row[0] | row[1] | row[2] | row[3])};

  // Keep each bank as a circular buffer of 256 rows
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [8:0] write_q;
    logic [8:0] write_next;
    logic [8:0] reclaim_q;
    logic       full_q;
    logic [8:0] used_q;
    logic [8:0] reclaim_full;
    logic [8:0] reclaim_new_full;
    logic       full_next;

    // Mark the bank free for this record unless it is full or the walk reads it
    assign allowed[b] = !full_q && walk_free_q[b];
    assign row[b] = choice[b] ? write_q[7:0] : 8'd0;
    assign write_ptr[b] = write_q;
    assign write_next = write_q + 9'd1;

    // Test fullness after this cycle's write and reclaim. A bank is full when its pointers
    // differ only in the wrap bit, so equality tests stand in for subtraction.
    assign reclaim_full = {!reclaim_q[8], reclaim_q[7:0]};
    assign reclaim_new_full = {!reclaim_ptr[b][8], reclaim_ptr[b][7:0]};

    always_comb begin
      if (ready && choice[b]) begin
        full_next = reclaim ? write_next == reclaim_new_full : write_next == reclaim_full;
      end else begin
        full_next = reclaim ? write_q == reclaim_new_full : write_q == reclaim_full;
      end
    end

    assign used[b] = used_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q <= '0;
        reclaim_q <= '0;
        full_q <= 1'b0;
        used_q <= '0;
      end else begin
        if (ready && choice[b]) begin
          write_q <= write_next;
        end
        if (reclaim) begin
          reclaim_q <= reclaim_ptr[b];
        end
        full_q <= full_next;
        used_q <= write_q - reclaim_q;
      end
    end
  end

  // Remember each group's last bank. The groups start on different banks so that a
  // transaction with one record per group spreads over all four.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (!rst_n) begin
        last_bank_q[g] <= 2'(g);
      end else if (take && group_bit[g]) begin
        last_bank_q[g] <= bank;
      end
    end
  end

  // Count the free slots from registered occupancy, two cycles behind
  assign used_total = 11'(used[0]) + 11'(used[1]) + 11'(used[2]) + 11'(used[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 11'd1024;
    end else begin
      free_slots <= 11'd1024 - used_total;
    end
  end

endmodule

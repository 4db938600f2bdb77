// Staging slot allocation

module tcu_slot_alloc (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      group_bit,
  input  logic            walk_entry_valid,
  input  logic [1:0]      walk_entry_bank,
  input  logic            take,
  input  logic            reclaim,
  input  logic [3:0][8:0] reclaim_ptr,
  output logic            room,
  output logic [9:0]      slot,
  output logic [3:0][8:0] write_ptr,
  output logic [10:0]     free_slots
);

  logic [3:0][8:0] write_ptr_q;
  logic [3:0][8:0] reclaim_ptr_q;
  logic [3:0]      full_q;
  logic [7:0][1:0] last_bank_q;

  logic [3:0]      allowed;
  logic [1:0]      previous;
  logic [3:0][3:0] prefer;
  logic [3:0]      choice;
  logic [1:0]      bank;
  logic [3:0][8:0] used;
  logic [3:0][8:0] used_q;
  logic [3:0][8:0] write_next_ptr;
  logic [3:0]      full_taken_kept;
  logic [3:0]      full_taken_reclaimed;
  logic [3:0]      full_kept;
  logic [3:0]      full_reclaimed;
  logic [3:0]      full_next;
  logic [10:0]     used_total;

  assign write_ptr = write_ptr_q;

  // Mark the banks that may take a record in this cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      allowed[b] = !full_q[b] && !(walk_entry_valid && walk_entry_bank == 2'(b));
    end
  end

  // Rank the banks after the group's last one, then take the first allowed
  always_comb begin
    previous = '0;
    for (int g = 0; g < 8; g++) begin
      previous = previous | ({2{group_bit[g]}} & last_bank_q[g]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      prefer[k] = 4'd1 << 2'(previous + 2'(k) + 2'd1);
    end
  end

  always_comb begin
    if ((prefer[0] & allowed) != '0) begin
      choice = prefer[0];
    end else if ((prefer[1] & allowed) != '0) begin
      choice = prefer[1];
    end else if ((prefer[2] & allowed) != '0) begin
      choice = prefer[2];
    end else begin
      choice = prefer[3];
    end
  end

  assign bank = {choice[3] || choice[2], choice[3] || choice[1]};
  assign room = allowed != '0;

  always_comb begin
    slot = {bank, 8'd0};
    for (int b = 0; b < 4; b++) begin
      slot[7:0] = slot[7:0] | ({8{choice[b]}} & write_ptr_q[b][7:0]);
    end
  end

  // Derive each bank's fullness after this cycle's write and reclaim. A bank is full when
  // its pointers differ only in the wrap bit, so equality tests stand in for subtraction.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_next_ptr[b] = write_ptr_q[b] + 9'd1;
      full_taken_kept[b] = write_next_ptr[b] == {!reclaim_ptr_q[b][8], reclaim_ptr_q[b][7:0]};
      full_taken_reclaimed[b] = write_next_ptr[b] == {!reclaim_ptr[b][8], reclaim_ptr[b][7:0]};
      full_kept[b] = write_ptr_q[b] == {!reclaim_ptr_q[b][8], reclaim_ptr_q[b][7:0]};
      full_reclaimed[b] = write_ptr_q[b] == {!reclaim_ptr[b][8], reclaim_ptr[b][7:0]};
      if (take && choice[b]) begin
        full_next[b] = reclaim ? full_taken_reclaimed[b] : full_taken_kept[b];
      end else begin
        full_next[b] = reclaim ? full_reclaimed[b] : full_kept[b];
      end
    end
  end

  // Count the free slots from registered occupancy, two cycles behind
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      used[b] = write_ptr_q[b] - reclaim_ptr_q[b];
    end
  end

  assign used_total = 11'(used_q[0]) + 11'(used_q[1]) + 11'(used_q[2]) + 11'(used_q[3]);

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      reclaim_ptr_q <= '0;
      full_q <= '0;
      for (int g = 0; g < 8; g++) begin
        last_bank_q[g] <= 2'(g);
      end
      used_q <= '0;
      free_slots <= 11'd1024;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (take && choice[b]) begin
          write_ptr_q[b] <= write_next_ptr[b];
        end
      end
      for (int g = 0; g < 8; g++) begin
        if (take && group_bit[g]) begin
          last_bank_q[g] <= bank;
        end
      end
      if (reclaim) begin
        reclaim_ptr_q <= reclaim_ptr;
      end
      full_q <= full_next;
      used_q <= used;
      free_slots <= 11'd1024 - used_total;
    end
  end

endmodule

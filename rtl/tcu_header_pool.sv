// Staging header chain and write pool

module tcu_header_pool #(
  parameter  int N_INFLIGHT = 32,
  localparam int ID_W = $clog2(N_INFLIGHT)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  stage,
  input  logic                  finish,
  input  logic                  abandon,
  input  logic [2:0]            group,
  input  logic [7:0]            group_bit,
  input  logic [2:0]            table_number,
  input  logic [14:0]           index,
  input  logic [15:0]           mask,
  input  logic [9:0]            slot,
  input  logic [ID_W-1:0]       id,
  input  logic [7:0][9:0]       next_slot,
  input  logic [7:0]            at_end,
  output logic [7:0]            tail_open,
  output logic                  room,

  output logic [3:0]            hdr_wr_valid,
  output logic [3:0][7:0]       hdr_wr_row,
  output logic [3:0][63:0]      hdr_wr_data,
  input  logic [3:0]            hdr_wr_accept,
  output logic [N_INFLIGHT-1:0] pending_ids,
  output logic                  busy
);

  // Entries 0 to 7 hold the latest record of each group, entries 8 to 15 are shared
  localparam int SHARED = 8;
  localparam int ENTRIES = 8 + SHARED;

  // Tail of each group: open while its successor is unknown, closing once its header is
  // complete and waiting for the header port
  logic [7:0]                   open_q;
  logic [7:0]                   closing_q;
  logic [SHARED-1:0]            shared_q;
  logic [ENTRIES-1:0][9:0]      slot_q;
  logic [ENTRIES-1:0][2:0]      table_q;
  logic [ENTRIES-1:0][14:0]     index_q;
  logic [ENTRIES-1:0][15:0]     mask_q;
  logic [ENTRIES-1:0][9:0]      next_q;
  logic [ENTRIES-1:0]           end_q;
  logic [ENTRIES-1:0][2:0]      group_q;
  logic [ENTRIES-1:0][ID_W-1:0] id_q;

  logic [9:0]                   tail_slot;
  logic [2:0]                   tail_table;
  logic [14:0]                  tail_index;
  logic [15:0]                  tail_mask;
  logic [9:0]                   tail_next;
  logic                         tail_end;
  logic [ID_W-1:0]              tail_id;
  logic                         link_kind;
  logic                         link;
  logic                         spill;
  logic                         insert;
  logic [SHARED-1:0]            free;
  logic [SHARED-1:0]            pick;
  logic [7:0]                   closing_next;
  logic [ENTRIES-1:0]           valid;
  logic [ENTRIES-1:0][47:0]     header;
  logic [3:0]                   offer_valid_q;
  logic [3:0][7:0]              offer_row_q;
  logic [3:0][47:0]             offer_header_q;
  logic [3:0][ID_W-1:0]         offer_id_q;
  logic [3:0]                   refill;
  logic [7:0]                   spill_group;
  logic [3:0]                   spilled;
  logic [3:0]                   take;
  logic [3:0][ENTRIES-1:0]      request;
  logic [3:0][ENTRIES-1:0]      grant;
  logic [ENTRIES-1:0]           served;

  assign tail_open = open_q;
  assign valid = {shared_q, closing_q};
  assign busy = valid != '0 || offer_valid_q != '0;

  // Move the replaced tail of the record's group to a shared entry: an open tail as a link
  // to this record, a closing tail unchanged
  assign link_kind = (open_q & group_bit) != '0;
  assign link = stage && link_kind;
  assign spill = stage && (closing_q & group_bit) != '0;
  assign insert = link || spill;
  assign free = ~shared_q;
  assign pick = free & (~free + 1'b1);
  assign room = free != '0;

  // Update the tails
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      if (stage && group_bit[g]) begin
        closing_next[g] = finish;
      end else if (finish && open_q[g]) begin
        closing_next[g] = 1'b1;
      end else begin
        closing_next[g] = closing_q[g] && !served[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      closing_q <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        if (stage && group_bit[g]) begin
          open_q[g] <= !finish;
        end else if (finish || abandon) begin
          open_q[g] <= 1'b0;
        end
      end
      closing_q <= closing_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (stage && group_bit[g]) begin
        slot_q[g] <= slot;
        table_q[g] <= table_number;
        index_q[g] <= index;
        mask_q[g] <= mask;
      end
      if (finish && (open_q[g] || group_bit[g])) begin
        next_q[g] <= next_slot[g];
        end_q[g] <= at_end[g];
        id_q[g] <= id;
      end
    end
  end

  // Fill the lowest free shared entry from the tail of the record's group
  always_comb begin
    tail_slot = '0;
    tail_table = '0;
    tail_index = '0;
    tail_mask = '0;
    tail_next = '0;
    tail_end = 1'b0;
    tail_id = '0;
    for (int g = 0; g < 8; g++) begin
      tail_slot = tail_slot | ({10{group_bit[g]}} & slot_q[g]);
      tail_table = tail_table | ({3{group_bit[g]}} & table_q[g]);
      tail_index = tail_index | ({15{group_bit[g]}} & index_q[g]);
      tail_mask = tail_mask | ({16{group_bit[g]}} & mask_q[g]);
      tail_next = tail_next | ({10{group_bit[g]}} & next_q[g]);
      tail_end = tail_end | (group_bit[g] & end_q[g]);
      tail_id = tail_id | ({ID_W{group_bit[g]}} & id_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SHARED; e++) begin
      if (insert && pick[e]) begin
        slot_q[8+e] <= tail_slot;
        table_q[8+e] <= tail_table;
        index_q[8+e] <= tail_index;
        mask_q[8+e] <= tail_mask;
        group_q[8+e] <= group;
        next_q[8+e] <= link_kind ? slot : tail_next;
        end_q[8+e] <= link_kind ? 1'b0 : tail_end;
        id_q[8+e] <= link_kind ? id : tail_id;
      end
    end
  end

  // Assemble headers: {end, next, mask, group, table, index}
  always_comb begin
    for (int c = 0; c < ENTRIES; c++) begin
      header[c] = {end_q[c], next_q[c], mask_q[c], c < 8 ? 3'(c) : group_q[c], table_q[c],
                   index_q[c]};
    end
  end

  // Keep one registered write offer per bank, so the header banks see flop outputs. An
  // offer is refilled from the entries when it is empty or accepted, the lowest tail
  // first, else the lowest shared entry. A shared entry waits behind tails only while new
  // transactions keep closing into its bank. Its own transaction cannot be picked
  // meanwhile, so tags stop being released and ingest stops, and the fixed order cannot
  // hold it forever.
  assign refill = ~offer_valid_q | hdr_wr_accept;

  // A tail that spills this cycle leaves through the shared entry only, so an offer that
  // granted it stays empty
  assign spill_group = stage ? closing_q & group_bit : '0;
  assign hdr_wr_valid = offer_valid_q;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < ENTRIES; c++) begin
        request[b][c] = valid[c] && slot_q[c][9:8] == 2'(b);
      end
      grant[b] = request[b] & (~request[b] + 1'b1);
      spilled[b] = (grant[b][7:0] & spill_group) != '0;
      take[b] = refill[b] && request[b] != '0 && !spilled[b];
      hdr_wr_row[b] = offer_row_q[b];
      hdr_wr_data[b] = {16'd0, offer_header_q[b]};
    end
  end

  always_comb begin
    for (int c = 0; c < ENTRIES; c++) begin
      served[c] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        served[c] = served[c] || (grant[b][c] && take[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (refill[b]) begin
          offer_valid_q[b] <= take[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (take[b]) begin
        offer_row_q[b] <= '0;
        offer_header_q[b] <= '0;
        offer_id_q[b] <= '0;
        for (int c = 0; c < ENTRIES; c++) begin
          if (grant[b][c]) begin
            offer_row_q[b] <= slot_q[c][7:0];
            offer_header_q[b] <= header[c];
            offer_id_q[b] <= id_q[c];
          end
        end
      end
    end
  end

  // Report the IDs that still have a header to write
  always_comb begin
    pending_ids = '0;
    for (int c = 0; c < ENTRIES; c++) begin
      if (valid[c]) begin
        pending_ids[id_q[c]] = 1'b1;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (offer_valid_q[b]) begin
        pending_ids[offer_id_q[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_q <= '0;
    end else begin
      for (int e = 0; e < SHARED; e++) begin
        shared_q[e] <= (shared_q[e] && !served[8+e]) || (insert && pick[e]);
      end
    end
  end

endmodule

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
  input  logic [3:0]            bank_bit,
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

  // Entries 0 to 7 hold the latest record of each group, the others are shared
  localparam int SHARED = 6;
  localparam int ENTRIES = 8 + SHARED;

  // Every entry as a write candidate
  logic [ENTRIES-1:0] valid;
  logic [7:0]         entry_row [ENTRIES];
  logic [3:0]         entry_bank [ENTRIES];
  logic [47:0]        entry_header [ENTRIES];
  logic [ID_W-1:0]    entry_id [ENTRIES];
  logic [ENTRIES-1:0] served;

  // Tail fields of every group
  logic [7:0]         open;
  logic [7:0]         closing;
  logic [7:0]         tail_row [8];
  logic [3:0]         tail_bank [8];
  logic [2:0]         tail_table [8];
  logic [14:0]        tail_index [8];
  logic [15:0]        tail_mask [8];
  logic [9:0]         tail_next [8];
  logic [7:0]         tail_end;
  logic [ID_W-1:0]    tail_id [8];

  // Tail of the record's group
  logic [7:0]         pick_row;
  logic [3:0]         pick_bank;
  logic [2:0]         pick_table;
  logic [14:0]        pick_index;
  logic [15:0]        pick_mask;
  logic [9:0]         pick_next;
  logic               pick_end;
  logic [ID_W-1:0]    pick_id;

  logic               link_kind;
  logic               insert;
  logic [7:0]         replaced;
  logic [SHARED-1:0]  shared;
  logic [SHARED-1:0]  free;
  logic [SHARED-1:0]  pick;
  logic [SHARED-1:0]  shared_next;
  logic [SHARED-1:0]  free_next;
  logic               two_free;
  logic               room_q;
  logic [3:0]         offer_valid;
  logic [3:0]         offer_busy;
  logic [7:0]         offer_held;
  logic [ID_W-1:0]    offer_id [8];
  logic [ENTRIES-1:0] grant [4];
  logic [3:0]         take;

  assign tail_open = open;
  assign valid = {shared, closing};
  assign busy = stage || valid != '0 || offer_busy != '0;
  assign hdr_wr_valid = offer_valid;

  // Move the replaced tail of the record's group to a shared entry, an open tail as a link
  // to this record and a closing tail unchanged. The group bits are zero in a cycle without
  // a record.
  assign link_kind = (open & group_bit) != '0;
  assign replaced = group_bit;
  assign insert = ((open | closing) & group_bit) != '0;
  assign free = ~shared;
  assign pick = free & (~free + 1'b1);

  // Admit a record only if two shared entries are free at the start of its cycle, one for
  // the insert of the record before it and one for its own, which comes a cycle after it is
  // staged. The test is made a cycle ahead on the next entry state, so room is a flop and the
  // pool's arbitration stays off the input buffer's load enable. It gives up the cycles with
  // exactly one free entry and no insert.
  assign shared_next = (shared & ~served[ENTRIES-1:8]) | ({SHARED{insert}} & pick);
  assign free_next = ~shared_next;
  assign two_free = (free_next & (free_next - 1'b1)) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b1;
    end else begin
      room_q <= two_free;
    end
  end

  assign room = room_q;

  always_comb begin
    pick_row = '0;
    pick_bank = '0;
    pick_table = '0;
    pick_index = '0;
    pick_mask = '0;
    pick_next = '0;
    pick_end = 1'b0;
    pick_id = '0;
    for (int g = 0; g < 8; g++) begin
      pick_row = pick_row | ({8{group_bit[g]}} & tail_row[g]);
      pick_bank = pick_bank | ({4{group_bit[g]}} & tail_bank[g]);
      pick_table = pick_table | ({3{group_bit[g]}} & tail_table[g]);
      pick_index = pick_index | ({15{group_bit[g]}} & tail_index[g]);
      pick_mask = pick_mask | ({16{group_bit[g]}} & tail_mask[g]);
      pick_next = pick_next | ({10{group_bit[g]}} & tail_next[g]);
      pick_end = pick_end | (group_bit[g] & tail_end[g]);
      pick_id = pick_id | ({ID_W{group_bit[g]}} & tail_id[g]);
    end
  end

  // Track each group's tail, open until its successor is known and closing until its
  // header is written
  for (genvar g = 0; g < 8; g++) begin : g_tail
    logic            open_q;
    logic            closing_q;
    logic [7:0]      row_q;
    logic [3:0]      bank_q;
    logic [2:0]      table_q;
    logic [14:0]     index_q;
    logic [15:0]     mask_q;
    logic [9:0]      next_q;
    logic            end_q;
    logic [ID_W-1:0] id_q;
    logic            here;

    assign here = group_bit[g];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_q <= 1'b0;
        closing_q <= 1'b0;
      end else begin
        if (here) begin
          open_q <= !finish;
          closing_q <= finish;
        end else if (finish && open_q) begin
          open_q <= 1'b0;
          closing_q <= 1'b1;
        end else begin
          if (abandon) begin
            open_q <= 1'b0;
          end
          closing_q <= closing_q && !served[g];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (here) begin
        row_q <= slot[7:0];
        bank_q <= bank_bit;
        table_q <= table_number;
        index_q <= index;
        mask_q <= mask;
      end
      if (finish && (open_q || group_bit[g])) begin
        next_q <= next_slot[g];
        end_q <= at_end[g];
        id_q <= id;
      end
    end

    assign open[g] = open_q;
    assign closing[g] = closing_q;
    assign tail_row[g] = row_q;
    assign tail_bank[g] = bank_q;
    assign tail_table[g] = table_q;
    assign tail_index[g] = index_q;
    assign tail_mask[g] = mask_q;
    assign tail_next[g] = next_q;
    assign tail_end[g] = end_q;
    assign tail_id[g] = id_q;
    assign entry_row[g] = row_q;
    assign entry_bank[g] = bank_q;
    assign entry_header[g] = {end_q, next_q, mask_q, 3'(g), table_q, index_q};
    assign entry_id[g] = id_q;
  end

  // Fill the lowest free shared entry from the tail of the record's group
  for (genvar e = 0; e < SHARED; e++) begin : g_shared
    logic            valid_q;
    logic [7:0]      row_q;
    logic [3:0]      bank_q;
    logic [47:0]     header_q;
    logic [ID_W-1:0] id_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= shared_next[e];
      end
    end

    always_ff @(posedge clk) begin
      if (insert && pick[e]) begin
        row_q <= pick_row;
        bank_q <= pick_bank;
        header_q <= {link_kind ? 1'b0 : pick_end, link_kind ? slot : pick_next, pick_mask, group,
                     pick_table, pick_index};
        id_q <= link_kind ? id : pick_id;
      end
    end

    assign shared[e] = valid_q;
    assign entry_row[8+e] = row_q;
    assign entry_bank[8+e] = bank_q;
    assign entry_header[8+e] = header_q;
    assign entry_id[8+e] = id_q;
  end

  // Keep two write offers per bank in registers, so that the header banks see flop outputs
  // and the late accept only moves a pointer. Tails are taken before shared entries. A
  // shared entry held back by a stream of tails also holds back its own transaction, so
  // tag release and then ingest stop, and the entry is written.
  for (genvar b = 0; b < 4; b++) begin : g_offer
    logic [1:0]            valid_q;
    logic                  head_q;
    logic [7:0]            row_q [2];
    logic [47:0]           header_q [2];
    logic [ID_W-1:0]       id_q [2];
    logic [ENTRIES-1:0]    request;
    logic [7:0]            tail_grant;
    logic [SHARED-1:0]     shared_grant;
    logic                  tail_first;
    logic                  fill;
    logic [7:0]            row_of_tail;
    logic [47:0]           header_of_tail;
    logic [ID_W-1:0]       id_of_tail;
    logic [7:0]            row_of_shared;
    logic [47:0]           header_of_shared;
    logic [ID_W-1:0]       id_of_shared;
    logic [7:0]            row;
    logic [47:0]           header;
    logic [ID_W-1:0]       entry;

    // Leave out a tail that moves to a shared entry in this cycle, which is written from there
    always_comb begin
      for (int c = 0; c < ENTRIES; c++) begin
        request[c] = valid[c] && entry_bank[c][b];
      end
      request[7:0] = request[7:0] & ~replaced;
    end

    // Grant the lowest tail and the lowest shared entry apart, then prefer the tail
    for (genvar c = 0; c < 8; c++) begin : g_tail_grant
      if (c == 0) begin : g_first
        assign tail_grant[c] = request[c];
      end else begin : g_later
        assign tail_grant[c] = request[c] && request[c-1:0] == '0;
      end
    end

    for (genvar e = 0; e < SHARED; e++) begin : g_shared_grant
      if (e == 0) begin : g_first
        assign shared_grant[e] = request[8];
      end else begin : g_later
        assign shared_grant[e] = request[8+e] && request[8+e-1:8] == '0;
      end
    end

    assign tail_first = request[7:0] != '0;
    assign grant[b] = tail_first ? {{SHARED{1'b0}}, tail_grant} : {shared_grant, 8'd0};
    assign take[b] = valid_q != 2'b11 && request != '0;
    assign fill = valid_q[head_q] ? !head_q : head_q;

    always_comb begin
      row_of_tail = '0;
      header_of_tail = '0;
      id_of_tail = '0;
      for (int c = 0; c < 8; c++) begin
        row_of_tail = row_of_tail | ({8{tail_grant[c]}} & entry_row[c]);
        header_of_tail = header_of_tail | ({48{tail_grant[c]}} & entry_header[c]);
        id_of_tail = id_of_tail | ({ID_W{tail_grant[c]}} & entry_id[c]);
      end
      row_of_shared = '0;
      header_of_shared = '0;
      id_of_shared = '0;
      for (int e = 0; e < SHARED; e++) begin
        row_of_shared = row_of_shared | ({8{shared_grant[e]}} & entry_row[8+e]);
        header_of_shared = header_of_shared | ({48{shared_grant[e]}} & entry_header[8+e]);
        id_of_shared = id_of_shared | ({ID_W{shared_grant[e]}} & entry_id[8+e]);
      end
    end

    assign row = tail_first ? row_of_tail : row_of_shared;
    assign header = tail_first ? header_of_tail : header_of_shared;
    assign entry = tail_first ? id_of_tail : id_of_shared;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
        head_q <= 1'b0;
      end else begin
        for (int k = 0; k < 2; k++) begin
          if (take[b] && fill == 1'(k)) begin
            valid_q[k] <= 1'b1;
          end else if (hdr_wr_accept[b] && head_q == 1'(k)) begin
            valid_q[k] <= 1'b0;
          end
        end
        if (hdr_wr_accept[b]) begin
          head_q <= !head_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take[b]) begin
        row_q[fill] <= row;
        header_q[fill] <= header;
        id_q[fill] <= entry;
      end
    end

    assign offer_valid[b] = valid_q[head_q];
    assign offer_busy[b] = valid_q != '0;
    assign offer_id[2*b] = id_q[0];
    assign offer_id[2*b+1] = id_q[1];
    assign offer_held[2*b+1:2*b] = valid_q;
    assign hdr_wr_row[b] = row_q[head_q];
    assign hdr_wr_data[b] = {16'd0, header_q[head_q]};
  end

  always_comb begin
    for (int c = 0; c < ENTRIES; c++) begin
      served[c] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        served[c] = served[c] || (grant[b][c] && take[b]);
      end
    end
  end

  // Report the IDs that still have a header to write, the record on its way in included
  always_comb begin
    pending_ids = '0;
    if (stage) begin
      pending_ids[id] = 1'b1;
    end
    for (int c = 0; c < ENTRIES; c++) begin
      if (valid[c]) begin
        pending_ids[entry_id[c]] = 1'b1;
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (offer_held[k]) begin
        pending_ids[offer_id[k]] = 1'b1;
      end
    end
  end

endmodule

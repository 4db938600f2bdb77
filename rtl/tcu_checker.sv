// Dependency checker

module tcu_checker
  import tcu_pkg::*;
#(
  parameter  int N_INFLIGHT = 32,
  localparam int ID_W = $clog2(N_INFLIGHT)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lookup_valid,
  input  logic [KEY_W-1:0]      lookup_key,
  input  logic [ID_W-1:0]       lookup_id,
  input  logic                  lookup_alloc,
  output logic                  free_id_valid,
  output logic [ID_W-1:0]       free_id,
  input  logic                  close_valid,
  input  logic [ID_W-1:0]       close_id,
  input  logic [SLOT_W-1:0]     close_head,
  input  logic [TAG_W-1:0]      close_tag,
  input  logic                  close_discard,
  input  logic [1:0]            close_cause,
  input  logic [N_INFLIGHT-1:0] pending_ids,
  output logic                  pick_valid,
  output logic [ID_W-1:0]       pick_id,
  output logic [SLOT_W-1:0]     pick_head,
  output logic [TAG_W-1:0]      pick_tag,
  output logic                  pick_discard,
  output logic [1:0]            pick_cause,
  input  logic                  pick_take,
  output logic                  checker_busy
);

  localparam int SET_W = 7;
  localparam int POSITION_W = 8;
  localparam int STAMP_W = 4;
  localparam int SERIAL_W = 8;

  typedef struct packed {
    logic                  valid;
    logic [KEY_W-1:0]      key;
    logic [ID_W-1:0]       writer;
    logic [STAMP_W-1:0]    stamp;
    logic [SERIAL_W-1:0]   serial;
    logic [POSITION_W-1:0] position0;
    logic [POSITION_W-1:0] position1;
  } row_t;

  localparam int ROW_W = $bits(row_t);

  // Hash the key onto a set
  function automatic logic [SET_W-1:0] set_of(input logic [KEY_W-1:0] key);
    return key[6:0] ^ key[13:7] ^ key[20:14];
  endfunction

  // Hash the key onto two filter positions. Each position bit is the parity of the key under a fixed
  // mask, and the masks give the set and both positions together full rank over the key, so keys that
  // share a set still spread over the filter.
  localparam logic [POSITION_W*KEY_W-1:0] POSITION0_MASKS = {
    21'h06751b,
    21'h129748,
    21'h1c7304,
    21'h026857,
    21'h1706a4,
    21'h0a9768,
    21'h1ab644,
    21'h083c53
  };

  localparam logic [POSITION_W*KEY_W-1:0] POSITION1_MASKS = {
    21'h0a47cb,
    21'h112d72,
    21'h0d4a93,
    21'h1d5270,
    21'h0f6a4c,
    21'h1c786a,
    21'h1f24c3,
    21'h05d12f
  };

  function automatic logic [POSITION_W-1:0] position_of(
    input logic [KEY_W-1:0]            key,
    input logic [POSITION_W*KEY_W-1:0] masks
  );
    logic [POSITION_W-1:0] position;
    for (int b = 0; b < POSITION_W; b++) begin
      position[b] = ^(key & masks[b*KEY_W +: KEY_W]);
    end
    return position;
  endfunction

  function automatic logic [N_INFLIGHT-1:0] onehot_of(input logic [ID_W-1:0] id);
    logic [N_INFLIGHT-1:0] onehot;
    for (int i = 0; i < N_INFLIGHT; i++) begin
      onehot[i] = id == ID_W'(i);
    end
    return onehot;
  endfunction

  function automatic logic [ID_W-1:0] lowest_of(input logic [N_INFLIGHT-1:0] vector);
    logic [ID_W-1:0] id;
    id = '0;
    for (int i = N_INFLIGHT - 1; i >= 0; i--) begin
      if (vector[i]) begin
        id = ID_W'(i);
      end
    end
    return id;
  endfunction

  // Per-ID state
  logic [N_INFLIGHT-1:0]                 allocated_q;
  logic [N_INFLIGHT-1:0]                 closed_q;
  logic [N_INFLIGHT-1:0]                 freed_q;
  logic [N_INFLIGHT-1:0][STAMP_W-1:0]    stamp_q;
  logic [N_INFLIGHT-1:0][SLOT_W-1:0]     head_q;
  logic [N_INFLIGHT-1:0][TAG_W-1:0]      tag_q;
  logic [N_INFLIGHT-1:0]                 discard_q;
  logic [N_INFLIGHT-1:0][1:0]            cause_q;
  logic [N_INFLIGHT-1:0][N_INFLIGHT-1:0] dependency;
  logic [N_INFLIGHT-1:0][N_INFLIGHT-1:0] older_ids;
  logic [N_INFLIGHT-1:0]                 taken;
  logic [N_INFLIGHT-1:0]                 eligible;

  // Table clear after reset
  logic [SET_W:0]                        sweep_q;
  logic                                  sweeping;

  // Free list
  logic                                  allocate;
  logic [N_INFLIGHT-1:0]                 allocate_onehot;
  logic [N_INFLIGHT-1:0]                 offered;
  logic [N_INFLIGHT-1:0]                 unallocated;
  logic [N_INFLIGHT-1:0]                 spare;
  logic [SERIAL_W-1:0]                   next_serial_q;
  logic [SERIAL_W-1:0]                   open_serial_q;

  // C0
  logic [SET_W-1:0]                      lookup_set;

  // C1
  logic                                  c1_valid_q;
  logic [KEY_W-1:0]                      c1_key_q;
  logic [ID_W-1:0]                       c1_id_q;
  logic [STAMP_W-1:0]                    c1_stamp_q;
  logic [SERIAL_W-1:0]                   c1_serial_q;
  logic [SET_W-1:0]                      c1_set_q;
  logic [POSITION_W-1:0]                 c1_position0_q;
  logic [POSITION_W-1:0]                 c1_position1_q;
  logic                                  c1_bypass_q;
  logic                                  c1_bypass_match_q;
  logic                                  close_c1_valid_q;
  logic [ID_W-1:0]                       close_c1_id_q;

  row_t                                  new_row;
  logic [1:0]                            bypass;
  logic [1:0]                            match;
  logic [1:0]                            live;
  logic [1:0][ID_W-1:0]                  writer;
  logic [1:0][SERIAL_W-1:0]              writer_serial;
  logic [SERIAL_W-1:0]                   serial_distance;
  logic [1:0][POSITION_W-1:0]            writer_position0;
  logic [1:0][POSITION_W-1:0]            writer_position1;
  logic                                  evict_way1;
  logic                                  chosen;
  logic                                  hit;
  logic                                  evict;
  logic [1:0]                            write_enable;
  logic [SET_W-1:0]                      write_address;
  logic [1:0]                            filter_hit;

  // C2
  logic                                  c2_valid_q;
  logic [ID_W-1:0]                       c2_id_q;
  logic [SERIAL_W-1:0]                   c2_serial_q;
  logic                                  c2_way_q;
  logic [POSITION_W-1:0]                 c2_position0_q;
  logic [POSITION_W-1:0]                 c2_position1_q;
  logic                                  c2_hit_q;
  logic [ID_W-1:0]                       c2_hit_writer_q;
  logic [1:0]                            c2_filter_hit_q;
  logic                                  c2_evict_q;
  logic [ID_W-1:0]                       c2_evict_writer_q;
  logic [POSITION_W-1:0]                 c2_evict_position0_q;
  logic [POSITION_W-1:0]                 c2_evict_position1_q;
  logic                                  close_c2_valid_q;
  logic [ID_W-1:0]                       close_c2_id_q;

  logic [1:0][N_INFLIGHT-1:0]            barrier;
  logic [N_INFLIGHT-1:0]                 merge_row;
  logic [N_INFLIGHT-1:0]                 merge_bits;
  logic [N_INFLIGHT-1:0]                 closing;

  // Clear every row of both ways after reset
  assign sweeping = !sweep_q[SET_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= '0;
    end else if (sweeping) begin
      sweep_q <= sweep_q + 1'b1;
    end
  end

  // Allocate the offered ID at a first record
  assign allocate = lookup_valid && lookup_alloc;
  assign allocate_onehot = {N_INFLIGHT{allocate}} & onehot_of(lookup_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_q <= '0;
      freed_q <= '0;
      stamp_q <= '0;
    end else begin
      allocated_q <= (allocated_q | allocate_onehot) & ~taken;
      freed_q <= taken;
      for (int i = 0; i < N_INFLIGHT; i++) begin
        if (allocate_onehot[i]) begin
          stamp_q[i] <= stamp_q[i] + 1'b1;
        end
      end
    end
  end

  assign checker_busy = allocated_q != '0;

  // Number the transactions in allocation order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_serial_q <= '0;
    end else if (allocate) begin
      next_serial_q <= next_serial_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      open_serial_q <= next_serial_q;
    end
  end

  // Offer the lowest free ID, and the next one in the cycle the offer is allocated
  assign offered = {N_INFLIGHT{free_id_valid}} & onehot_of(free_id);
  assign unallocated = ~allocated_q;
  assign spare = unallocated & ~offered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_id_valid <= 1'b0;
      free_id <= '0;
    end else if (allocate) begin
      free_id_valid <= spare != '0;
      free_id <= lowest_of(spare);
    end else if (!free_id_valid && !sweeping) begin
      free_id_valid <= unallocated != '0;
      free_id <= lowest_of(unallocated);
    end
  end

  // C0: present the set to both ways
  assign lookup_set = set_of(lookup_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid_q <= 1'b0;
      close_c1_valid_q <= 1'b0;
    end else begin
      c1_valid_q <= lookup_valid;
      close_c1_valid_q <= close_valid;
    end
  end

  // The previous record writes its row at the edge that reads this one, so note a repeat of its set
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      c1_key_q <= lookup_key;
      c1_id_q <= lookup_id;
      c1_stamp_q <= stamp_q[lookup_id] + STAMP_W'(lookup_alloc);
      c1_serial_q <= lookup_alloc ? next_serial_q : open_serial_q;
      c1_set_q <= lookup_set;
      c1_position0_q <= position_of(lookup_key, POSITION0_MASKS);
      c1_position1_q <= position_of(lookup_key, POSITION1_MASKS);
      c1_bypass_q <= c1_valid_q && lookup_set == c1_set_q;
      c1_bypass_match_q <= lookup_key == c1_key_q;
    end
    close_c1_id_q <= close_id;
  end

  // C1: take the previous record's row in place of a stale read
  for (genvar w = 0; w < 2; w++) begin : g_way
    // The row leaves the top bits of the macro unused.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    row_t        stored;
    logic        stored_live;

    tcu_regfile_128x64 u_way (
      .clk           (clk),
      .read_enable   (lookup_valid),
      .read_address  (lookup_set),
      .read_data     (read_data),
      .write_enable  (write_enable[w]),
      .write_address (write_address),
      .write_data    (64'(new_row))
    );

    assign stored = read_data[ROW_W-1:0];

    always_comb begin
      stored_live = 1'b0;
      for (int i = 0; i < N_INFLIGHT; i++) begin
        stored_live = stored_live || (stored.writer == ID_W'(i) && allocated_q[i] && stamp_q[i] == stored.stamp);
      end
    end

    assign bypass[w] = c1_bypass_q && c2_way_q == 1'(w);
    assign match[w] = bypass[w] ? c1_bypass_match_q : stored.valid && stored.key == c1_key_q;
    assign live[w] = bypass[w] || (stored.valid && stored_live);
    assign writer[w] = bypass[w] ? c2_id_q : stored.writer;
    assign writer_serial[w] = bypass[w] ? c2_serial_q : stored.serial;
    assign writer_position0[w] = bypass[w] ? c2_position0_q : stored.position0;
    assign writer_position1[w] = bypass[w] ? c2_position1_q : stored.position1;
  end

  // Compare the writers' allocation serials. Two live writers more than half the serial range apart
  // are compared the wrong way round, which only costs a less useful eviction.
  assign serial_distance = writer_serial[0] - writer_serial[1];
  assign evict_way1 = serial_distance != '0 && !serial_distance[SERIAL_W-1];

  // Choose the hit way, else a free or dead way, else the way with the older writer
  always_comb begin
    if (match[0]) begin
      chosen = 1'b0;
    end else if (match[1]) begin
      chosen = 1'b1;
    end else if (!live[0]) begin
      chosen = 1'b0;
    end else if (!live[1]) begin
      chosen = 1'b1;
    end else begin
      chosen = evict_way1;
    end
  end

  assign hit = match[0] || match[1];
  assign evict = !hit && live[0] && live[1];

  // Write the new row, or an empty one while sweeping
  always_comb begin
    new_row.valid = !sweeping;
    new_row.key = c1_key_q;
    new_row.writer = c1_id_q;
    new_row.stamp = c1_stamp_q;
    new_row.serial = c1_serial_q;
    new_row.position0 = c1_position0_q;
    new_row.position1 = c1_position1_q;
    for (int w = 0; w < 2; w++) begin
      write_enable[w] = sweeping || (c1_valid_q && chosen == 1'(w));
    end
    write_address = sweeping ? sweep_q[SET_W-1:0] : c1_set_q;
  end

  tcu_recency_filter #(
    .N_INFLIGHT (N_INFLIGHT),
    .POSITION_W (POSITION_W)
  ) u_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_position0   (c1_position0_q),
    .test_position1   (c1_position1_q),
    .test_hit         (filter_hit),
    .insert_valid     (c2_evict_q),
    .insert_writer    (c2_evict_writer_q),
    .insert_position0 (c2_evict_position0_q),
    .insert_position1 (c2_evict_position1_q),
    .freed            (freed_q),
    .barrier          (barrier)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid_q <= 1'b0;
      c2_hit_q <= 1'b0;
      c2_filter_hit_q <= '0;
      c2_evict_q <= 1'b0;
      close_c2_valid_q <= 1'b0;
    end else begin
      c2_valid_q <= c1_valid_q;
      c2_hit_q <= c1_valid_q && hit && (match[0] ? live[0] : live[1]);
      c2_filter_hit_q <= {2{c1_valid_q}} & filter_hit;
      c2_evict_q <= c1_valid_q && evict;
      close_c2_valid_q <= close_c1_valid_q;
    end
  end

  // Take the evicted row by the age compare alone, which is the choice whenever both ways are live
  always_ff @(posedge clk) begin
    if (c1_valid_q) begin
      c2_id_q <= c1_id_q;
      c2_serial_q <= c1_serial_q;
      c2_way_q <= chosen;
      c2_position0_q <= c1_position0_q;
      c2_position1_q <= c1_position1_q;
      c2_hit_writer_q <= match[0] ? writer[0] : writer[1];
      c2_evict_writer_q <= writer[evict_way1];
      c2_evict_position0_q <= writer_position0[evict_way1];
      c2_evict_position1_q <= writer_position1[evict_way1];
    end
    close_c2_id_q <= close_c1_id_q;
  end

  // C2: merge the writers found that are still live in this cycle
  assign merge_row = {N_INFLIGHT{c2_valid_q}} & onehot_of(c2_id_q);

  always_comb begin
    merge_bits = {N_INFLIGHT{c2_hit_q}} & onehot_of(c2_hit_writer_q);
    merge_bits = merge_bits | ({N_INFLIGHT{c2_filter_hit_q[0]}} & barrier[0]);
    merge_bits = merge_bits | ({N_INFLIGHT{c2_filter_hit_q[1]}} & barrier[1]);
    merge_bits = merge_bits & allocated_q;
  end

  // Dependency matrix. A column is cleared in the cycle after its ID is taken, before the ID can be
  // offered again, and the merge above never sets a bit of an ID taken in an earlier cycle. The
  // diagonal has no flop, so a transaction never depends on itself.
  for (genvar i = 0; i < N_INFLIGHT; i++) begin : g_dependency_row
    for (genvar j = 0; j < N_INFLIGHT; j++) begin : g_dependency_column
      if (i == j) begin : g_self
        assign dependency[i][j] = 1'b0;
      end else begin : g_other
        logic depends_q;
        always_ff @(posedge clk) begin
          if (allocate_onehot[i]) begin
            depends_q <= 1'b0;
          end else if (merge_row[i] && merge_bits[j]) begin
            depends_q <= 1'b1;
          end else if (freed_q[j]) begin
            depends_q <= 1'b0;
          end
        end
        assign dependency[i][j] = depends_q;
      end
    end
  end

  // Age matrix, one flop per pair; older_ids[i][j] is set when j was allocated before i
  for (genvar i = 0; i < N_INFLIGHT; i++) begin : g_age_row
    assign older_ids[i][i] = 1'b0;
    for (genvar j = i + 1; j < N_INFLIGHT; j++) begin : g_age_column
      logic first_older_q;
      always_ff @(posedge clk) begin
        if (allocate_onehot[j]) begin
          first_older_q <= 1'b1;
        end else if (allocate_onehot[i]) begin
          first_older_q <= 1'b0;
        end
      end
      assign older_ids[j][i] = first_older_q;
      assign older_ids[i][j] = !first_older_q;
    end
  end

  // Close after the last lookup's C2, when its dependency bits are in place
  assign closing = {N_INFLIGHT{close_c2_valid_q}} & onehot_of(close_c2_id_q);

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_INFLIGHT; i++) begin
      if (allocate_onehot[i]) begin
        closed_q[i] <= 1'b0;
      end else if (closing[i]) begin
        closed_q[i] <= 1'b1;
      end
      if (close_valid && close_id == ID_W'(i)) begin
        head_q[i] <= close_head;
        tag_q[i] <= close_tag;
        discard_q[i] <= close_discard;
        cause_q[i] <= close_cause;
      end
    end
  end

  assign eligible = allocated_q & closed_q & ~pending_ids;

  tcu_pick #(
    .N_INFLIGHT (N_INFLIGHT)
  ) u_pick (
    .clk          (clk),
    .rst_n        (rst_n),
    .eligible     (eligible),
    .allocated    (allocated_q),
    .dependency   (dependency),
    .older_ids    (older_ids),
    .head         (head_q),
    .tag          (tag_q),
    .discard      (discard_q),
    .cause        (cause_q),
    .pick_valid   (pick_valid),
    .pick_id      (pick_id),
    .pick_head    (pick_head),
    .pick_tag     (pick_tag),
    .pick_discard (pick_discard),
    .pick_cause   (pick_cause),
    .pick_take    (pick_take),
    .taken        (taken)
  );

endmodule

// Update stream ingest

module tcu_ingest #(
  parameter  int N_INFLIGHT = 32,
  localparam int ID_W = $clog2(N_INFLIGHT)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  early_rst_n,

  input  logic                  upd_valid,
  output logic                  upd_ready,
  input  logic [255:0]          upd_data,

  output logic                  ent_wr_valid,
  output logic [3:0]            ent_wr_bank,
  output logic [3:0][7:0]       ent_wr_row,
  output logic [127:0]          ent_wr_data,
  input  logic [3:0]            walk_entry_next,

  output logic [3:0]            hdr_wr_valid,
  output logic [3:0][7:0]       hdr_wr_row,
  output logic [3:0][63:0]      hdr_wr_data,
  input  logic [3:0]            hdr_wr_accept,

  output logic                  lookup_valid,
  output logic [20:0]           lookup_key,
  output logic [ID_W-1:0]       lookup_id,
  output logic                  lookup_alloc,
  input  logic                  free_id_valid,
  input  logic [ID_W-1:0]       free_id,

  output logic                  close_valid,
  output logic [ID_W-1:0]       close_id,
  output logic [9:0]            close_head,
  output logic [5:0]            close_tag,
  output logic                  close_discard,
  output logic [1:0]            close_cause,
  output logic [N_INFLIGHT-1:0] pending_ids,

  output logic                  desc_a_wr_valid,
  output logic [5:0]            desc_a_wr_tag,
  output logic [27:0]           desc_a_wr_data,

  input  logic                  retire_valid,
  input  logic [5:0]            retire_tag,

  output logic                  error_valid,
  output logic [5:0]            error_tag,
  output logic [1:0]            error_cause,
  output logic                  ingest_busy,
  output logic [10:0]           free_slots
);

  localparam logic [1:0] CAUSE_RESERVED = 2'd1;
  localparam logic [1:0] CAUSE_TAG_MISMATCH = 2'd2;
  localparam logic [1:0] CAUSE_TOO_LONG = 2'd3;

  // Input skid buffer
  logic         main_valid_q;
  logic [171:0] main_q;
  logic [11:0]  main_reserved_q;
  logic [63:0]  main_tag_bit_q;
  logic [7:0]   main_group_bit_q;
  logic         spare_valid_q;
  logic [171:0] spare_q;
  logic [11:0]  spare_reserved_q;
  logic [63:0]  spare_tag_bit_q;
  logic [7:0]   spare_group_bit_q;

  // Open transaction
  logic            open_q;
  logic [5:0]      open_tag_q;
  logic [ID_W-1:0] open_id_q;
  logic [10:0]     count_q;
  logic            discard_q;

  // First slot of each group in the open transaction
  logic [9:0]       first_slot_q [8];

  logic            accept;
  logic            advance;
  logic [11:0]     incoming_reserved;
  logic [63:0]     incoming_tag_bit;
  logic [7:0]      incoming_group_bit;

  logic [127:0]    record_entry;
  logic [15:0]     record_mask;
  logic [14:0]     record_index;
  logic [2:0]      record_table;
  logic [2:0]      record_group;
  logic [5:0]      record_tag;
  logic            record_last;
  logic [7:0]      group_bit;

  logic            bad_reserved;
  logic            bad_tag;
  logic            bad_length;
  logic            fault;
  logic            drop;
  logic [1:0]      cause;
  logic            start_ok;
  logic            ready;
  logic            stage;
  logic            consume;
  logic            finish;
  logic            abandon;
  logic [ID_W-1:0] record_id;

  logic            tag_busy;
  logic [63:0]     in_flight;
  logic            room;
  logic [9:0]      slot;
  logic [3:0]      bank_bit;
  logic [3:0][8:0] write_ptr;
  logic            release_valid;
  logic [3:0][8:0] release_ptr;
  logic            reclaim_busy;
  logic            pool_busy;

  logic [7:0]       has_q;
  logic             pool_room;
  logic [7:0]       has_new;
  logic [7:0]       first_here;
  logic [7:0]       head_group;
  logic [9:0]       head_new;
  logic [9:0]       head_old;

  // Record on its way into the header pool, one cycle after staging
  logic             pool_stage_q;
  logic             pool_finish_q;
  logic             pool_abandon_q;
  logic [2:0]       pool_group_q;
  logic [7:0]       pool_group_bit_q;
  logic [2:0]       pool_table_q;
  logic [14:0]      pool_index_q;
  logic [15:0]      pool_mask_q;
  logic [9:0]       pool_slot_q;
  logic [3:0]       pool_bank_bit_q;
  logic [ID_W-1:0]  pool_id_q;
  logic [7:0]       pool_open;
  logic [7:0]       pool_has;
  logic [7:0][9:0]  next_slot;
  logic [7:0]       at_end;

  // Accept into the skid buffer while its spare entry is free
  assign accept = upd_valid && upd_ready;
  assign advance = !main_valid_q || consume;

  // Reduce the reserved field and decode the tag on the way in. The stream arrives late in
  // the cycle, so the reserved field is only folded to 12 bits here.
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      incoming_reserved[i] = upd_data[172+7*i +: 7] != '0;
    end
  end

  assign incoming_tag_bit = 64'd1 << upd_data[170:165];
  assign incoming_group_bit = 8'd1 << upd_data[164:162];

  // Clear the group of the main entry as well, because it steers the bank choice even
  // while no record waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      main_group_bit_q <= '0;
      spare_valid_q <= 1'b0;
      upd_ready <= 1'b0;
    end else begin
      if (advance) begin
        main_valid_q <= spare_valid_q || accept;
      end
      if (advance && (spare_valid_q || accept)) begin
        main_group_bit_q <= spare_valid_q ? spare_group_bit_q : incoming_group_bit;
      end
      spare_valid_q <= !advance && (spare_valid_q || accept);
      // Fall from the first retimed reset stage, so that no record is taken at or after the
      // edge at which this unit's own reset acts
      upd_ready <= early_rst_n && (advance || !(spare_valid_q || accept));
    end
  end

  // Load the wide fields without upd_valid, which arrives late and would otherwise drive
  // every load enable. An empty entry takes whatever the stream shows, and main_valid_q and
  // spare_valid_q say whether it holds a record.
  always_ff @(posedge clk) begin
    if (advance) begin
      main_q <= spare_valid_q ? spare_q : upd_data[171:0];
      main_reserved_q <= spare_valid_q ? spare_reserved_q : incoming_reserved;
      main_tag_bit_q <= spare_valid_q ? spare_tag_bit_q : incoming_tag_bit;
    end
    if (!spare_valid_q) begin
      spare_q <= upd_data[171:0];
      spare_reserved_q <= incoming_reserved;
      spare_tag_bit_q <= incoming_tag_bit;
      spare_group_bit_q <= incoming_group_bit;
    end
  end

  // Split the record
  assign record_entry = main_q[127:0];
  assign record_mask = main_q[143:128];
  assign record_index = main_q[158:144];
  assign record_table = main_q[161:159];
  assign record_group = main_q[164:162];
  assign record_tag = main_q[170:165];
  assign record_last = main_q[171];
  assign group_bit = main_group_bit_q;

  // Check the record
  assign bad_reserved = main_reserved_q != '0;
  assign bad_tag = open_q && record_tag != open_tag_q;
  assign bad_length = open_q && count_q[10];
  assign fault = main_valid_q && !discard_q && (bad_reserved || bad_tag || bad_length);
  assign drop = main_valid_q && (discard_q || bad_reserved || bad_tag || bad_length);

  always_comb begin
    if (bad_reserved) begin
      cause = CAUSE_RESERVED;
    end else if (bad_tag) begin
      cause = CAUSE_TAG_MISMATCH;
    end else begin
      cause = CAUSE_TOO_LONG;
    end
  end

  // Stage the record when its tag, an ID, a bank and a header entry allow
  assign tag_busy = (in_flight & main_tag_bit_q) != '0;
  assign start_ok = open_q || (!tag_busy && free_id_valid);
  assign ready = main_valid_q && !drop && start_ok && pool_room;
  assign stage = ready && room;
  assign consume = stage || drop;
  assign finish = stage && record_last;
  assign abandon = fault && open_q;
  assign record_id = open_q ? open_id_q : free_id;

  assign lookup_valid = stage;
  assign lookup_key = main_q[164:144];
  assign lookup_id = record_id;
  assign lookup_alloc = !open_q;

  // The staging banks write at their own write pointer, so their address pins never wait
  // for the bank choice
  assign ent_wr_valid = stage;
  assign ent_wr_bank = bank_bit;
  assign ent_wr_data = record_entry;

  for (genvar b = 0; b < 4; b++) begin : g_write_row
    assign ent_wr_row[b] = write_ptr[b][7:0];
  end

  // Choose the bank and row
  tcu_slot_alloc u_slot_alloc (
    .clk              (clk),
    .rst_n            (rst_n),
    .group_bit        (group_bit),
    .walk_entry_next  (walk_entry_next),
    .ready            (ready),
    .reclaim          (release_valid),
    .reclaim_ptr      (release_ptr),
    .room             (room),
    .slot             (slot),
    .bank_bit         (bank_bit),
    .write_ptr        (write_ptr),
    .free_slots       (free_slots)
  );

  // Hold tags in flight and release slots in arrival order
  tcu_reclaim u_reclaim (
    .clk           (clk),
    .rst_n         (rst_n),
    .claim_valid   (stage && !open_q),
    .claim_tag     (record_tag),
    .in_flight     (in_flight),
    .close_valid   (close_valid),
    .close_tag     (close_tag),
    .close_ptr     (write_ptr),
    .retire_valid  (retire_valid),
    .retire_tag    (retire_tag),
    .release_valid (release_valid),
    .release_ptr   (release_ptr),
    .busy          (reclaim_busy)
  );

  // Track the groups of the open transaction
  assign has_new = has_q | group_bit;
  assign first_here = group_bit & ~has_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_q <= '0;
    end else if (stage) begin
      has_q <= record_last ? '0 : has_new;
    end else if (abandon) begin
      has_q <= '0;
    end
  end

  // Find the head slot with and without this record
  always_comb begin
    head_old = '0;
    head_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (has_q[g]) begin
        head_old = first_slot_q[g];
      end
      if (has_new[g]) begin
        head_group = 8'd1 << g;
      end
    end
  end

  assign head_new = (head_group & first_here) != '0 ? slot : head_old;

  // Pass the staged record to the header pool a cycle later, so that the pool and its write
  // offers see only flops and never the bank choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_stage_q <= 1'b0;
      pool_finish_q <= 1'b0;
      pool_abandon_q <= 1'b0;
      pool_group_bit_q <= '0;
    end else begin
      pool_stage_q <= stage;
      pool_finish_q <= finish;
      pool_abandon_q <= abandon;
      pool_group_bit_q <= stage ? group_bit : '0;
    end
  end

  // Load the fields in every cycle to keep the staging decision off their enables
  always_ff @(posedge clk) begin
    pool_group_q <= record_group;
    pool_table_q <= record_table;
    pool_index_q <= record_index;
    pool_mask_q <= record_mask;
    pool_slot_q <= slot;
    pool_bank_bit_q <= bank_bit;
    pool_id_q <= record_id;
  end

  // Link each group's last record to the first record of the next group that has records.
  // The pool's open tails and the closing record give the groups, and the first slots
  // already hold this record's.
  assign pool_has = pool_open | pool_group_bit_q;

  for (genvar g = 0; g < 8; g++) begin : g_link
    logic [7:0] later;
    logic [7:0] successor;
    logic [9:0] known;

    always_comb begin
      later = '0;
      for (int j = g + 1; j < 8; j++) begin
        later[j] = pool_has[j];
      end
    end

    always_comb begin
      successor = '0;
      for (int j = g + 1; j < 8; j++) begin
        successor[j] = later[j] && (later & ((8'd1 << j) - 8'd1)) == '0;
      end
    end

    assign at_end[g] = later == '0;

    always_comb begin
      known = '0;
      for (int j = 0; j < 8; j++) begin
        known = known | ({10{successor[j]}} & first_slot_q[j]);
      end
    end

    assign next_slot[g] = known;
  end

  // Chain the headers and queue them for the header banks
  tcu_header_pool #(
    .N_INFLIGHT (N_INFLIGHT)
  ) u_header_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .stage         (pool_stage_q),
    .finish        (pool_finish_q),
    .abandon       (pool_abandon_q),
    .group         (pool_group_q),
    .group_bit     (pool_group_bit_q),
    .table_number  (pool_table_q),
    .index         (pool_index_q),
    .mask          (pool_mask_q),
    .slot          (pool_slot_q),
    .bank_bit      (pool_bank_bit_q),
    .id            (pool_id_q),
    .next_slot     (next_slot),
    .at_end        (at_end),
    .tail_open     (pool_open),
    .room          (pool_room),
    .hdr_wr_valid  (hdr_wr_valid),
    .hdr_wr_row    (hdr_wr_row),
    .hdr_wr_data   (hdr_wr_data),
    .hdr_wr_accept (hdr_wr_accept),
    .pending_ids   (pending_ids),
    .busy          (pool_busy)
  );

  // Update the open transaction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      count_q <= '0;
      discard_q <= 1'b0;
    end else begin
      if (stage) begin
        open_q <= !record_last;
        count_q <= record_last ? '0 : count_q + 11'd1;
      end else if (abandon) begin
        open_q <= 1'b0;
        count_q <= '0;
      end
      if (fault) begin
        discard_q <= !record_last;
      end else if (drop && record_last) begin
        discard_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage && !open_q) begin
      open_tag_q <= record_tag;
      open_id_q <= free_id;
    end
    for (int g = 0; g < 8; g++) begin
      if (stage && group_bit[g] && !has_q[g]) begin
        first_slot_q[g] <= slot;
      end
    end
  end

  // Close the transaction one cycle after its last record or its error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_discard <= 1'b0;
      close_cause <= '0;
      desc_a_wr_valid <= 1'b0;
      error_valid <= 1'b0;
      error_cause <= '0;
      ingest_busy <= 1'b0;
    end else begin
      close_valid <= finish || abandon;
      desc_a_wr_valid <= finish || abandon;
      if (finish) begin
        close_discard <= 1'b0;
        close_cause <= '0;
      end else if (abandon) begin
        close_discard <= 1'b1;
        close_cause <= cause;
      end
      error_valid <= fault;
      if (fault) begin
        error_cause <= cause;
      end
      ingest_busy <= main_valid_q || spare_valid_q || open_q || discard_q || reclaim_busy
                     || pool_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      close_id <= record_id;
      close_tag <= record_tag;
      close_head <= head_new;
      desc_a_wr_tag <= record_tag;
      desc_a_wr_data <= {head_new, count_q[9:0], has_new};
    end else if (abandon) begin
      close_id <= open_id_q;
      close_tag <= open_tag_q;
      close_head <= head_old;
      desc_a_wr_tag <= open_tag_q;
      desc_a_wr_data <= {head_old, count_q[9:0] - 10'd1, has_q};
    end
    if (fault) begin
      error_tag <= record_tag;
    end
  end

endmodule

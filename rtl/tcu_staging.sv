// Staging entry and header banks

module tcu_staging (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             walk_follow,
  input  logic             walk_jump_valid,
  input  logic [9:0]       walk_jump_slot,
  input  logic [7:0]       walk_header_row,
  output logic [63:0]      walk_header_data,
  input  logic [3:0]       walk_entry_next,
  output logic [127:0]     walk_entry_data,

  input  logic             ent_wr_valid,
  input  logic [3:0]       ent_wr_bank,
  input  logic [3:0][7:0]  ent_wr_row,
  input  logic [127:0]     ent_wr_data,

  input  logic [3:0]       hdr_wr_valid,
  input  logic [3:0][7:0]  hdr_wr_row,
  input  logic [3:0][63:0] hdr_wr_data,
  output logic [3:0]       hdr_wr_accept
);

  logic [3:0]        header_walk;
  logic              walk_chain;
  logic [3:0][3:0]   chain_from;
  logic [3:0]        chain_here;
  logic [3:0][7:0]   link_row;
  logic [3:0]        jump_here;
  logic [3:0][7:0]   jump_row;
  logic [3:0]        entry_walk;
  logic [3:0]        entry_write;
  logic [3:0]        header_select_q;
  logic [3:0]        entry_select_q;
  logic [3:0][63:0]  header_read;
  logic [3:0][127:0] entry_read;

  // Decode the chain from each header bank's own read data
  // The header read that a chain follows ends in the same cycle, and the two header stacks
  // stand on either side of the centre channel. Each bank's end flag and next bank are
  // decoded before the stacks' data meet, so the merge only ORs finished candidates into the
  // last mux of each address. The sequencer decodes the same chain from the merged data.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      chain_here[b] = 1'b0;
      link_row[b] = '0;
      for (int s = 0; s < 4; s++) begin
        chain_from[s][b] = walk_follow && header_select_q[s] && !header_read[s][47]
                           && header_read[s][46:45] == 2'(b);
        chain_here[b] = chain_here[b] || chain_from[s][b];
        link_row[b] = link_row[b] | ({8{chain_from[s][b]}} & header_read[s][44:37]);
      end
    end
  end

  assign walk_chain = chain_here != '0;

  // Decode the walk and write banks
  // The jump side comes from registers and is resolved against the header writes first.
  // The chain then steers the last mux.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      jump_here[b] = walk_jump_valid && walk_jump_slot[9:8] == 2'(b);
      jump_row[b] = jump_here[b] ? walk_jump_slot[7:0] : hdr_wr_row[b];
      header_walk[b] = chain_here[b] || (!walk_chain && jump_here[b]);
      entry_write[b] = ent_wr_valid && ent_wr_bank[b];
    end
  end

  // Give the walk the header port
  assign hdr_wr_accept = hdr_wr_valid & ~header_walk;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    tcu_ram_256x64 u_header (
      .clk        (clk),
      .enable     (header_walk[b] || hdr_wr_valid[b]),
      .write      (!header_walk[b]),
      .address    (chain_here[b] ? link_row[b] : (walk_chain ? hdr_wr_row[b] : jump_row[b])),
      .write_data (hdr_wr_data[b]),
      .read_data  (header_read[b])
    );

    // Register the walk's entry read at each bank, so that the entry address pins come from
    // flops beside the macro. A row loads only with its own bank's read, which also keeps
    // synthesis from merging the four copies. The select reloads in every cycle and needs no
    // reset.
    logic       entry_walk_q;
    logic [7:0] entry_row_q;

    always_ff @(posedge clk) begin
      entry_walk_q <= walk_entry_next[b];
      if (walk_entry_next[b]) begin
        entry_row_q <= walk_header_row;
      end
    end

    assign entry_walk[b] = entry_walk_q;

    tcu_ram_256x128 u_entry (
      .clk        (clk),
      .enable     (entry_walk[b] || entry_write[b]),
      .write      (!entry_walk[b]),
      .address    (entry_walk[b] ? entry_row_q : ent_wr_row[b]),
      .write_data (ent_wr_data),
      .read_data  (entry_read[b])
    );
  end

  // Remember which bank each walk read came from
  always_ff @(posedge clk) begin
    if (header_walk != '0) begin
      header_select_q <= header_walk;
    end
    if (entry_walk != '0) begin
      entry_select_q <= entry_walk;
    end
  end

  always_comb begin
    walk_header_data = '0;
    walk_entry_data = '0;
    for (int b = 0; b < 4; b++) begin
      walk_header_data = walk_header_data | ({64{header_select_q[b]}} & header_read[b]);
      walk_entry_data = walk_entry_data | ({128{entry_select_q[b]}} & entry_read[b]);
    end
  end

  // Ingest never writes the bank that the walk reads
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(ent_wr_valid && (ent_wr_bank & entry_walk) != '0));
    end
  end

endmodule

// Undo log

module tcu_undo (
  input  logic         clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rst_n,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         undo_wr_valid,
  input  logic [9:0]   undo_wr_slot,
  input  logic [127:0] undo_wr_data,
  input  logic         undo_rd_valid,
  input  logic [9:0]   undo_rd_slot,
  output logic [127:0] undo_rd_data
);

  logic [127:0] bank_data [4];
  logic [127:0] bank_selected [4];

  // One bank per slot[9:8]
  // A write wins over a read of the same bank. Reads come only after the drain that precedes a
  // rollback, when no WRITE response (and so no write) is outstanding.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = undo_wr_valid && undo_wr_slot[9:8] == 2'(b);
    assign read_hit = undo_rd_valid && undo_rd_slot[9:8] == 2'(b);

    logic read_q;

    tcu_ram_256x128 u_ram (
      .clk        (clk),
      .enable     (write_hit || read_hit),
      .write      (write_hit),
      .address    (write_hit ? undo_wr_slot[7:0] : undo_rd_slot[7:0]),
      .write_data (undo_wr_data),
      .read_data  (bank_data[b])
    );

    // Mark the bank that was read
    // Each bank keeps its own select beside its macro, because one shared select register fanned out to 130
    // mux inputs across the four banks and set the worst setup path into op_data.
    always_ff @(posedge clk) begin
      if (undo_rd_valid) begin
        read_q <= read_hit;
      end
    end

    assign bank_selected[b] = read_q ? bank_data[b] : '0;
  end

  // Merge the banks
  assign undo_rd_data = bank_selected[0] | bank_selected[1] | bank_selected[2] | bank_selected[3];

endmodule

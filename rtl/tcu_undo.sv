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
  logic [1:0]   read_bank_q;

  // One bank per slot[9:8]
  // A write wins over a read of the same bank. Reads come only after the drain that precedes a
  // rollback, when no WRITE response (and so no write) is outstanding.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = undo_wr_valid && undo_wr_slot[9:8] == 2'(b);
    assign read_hit = undo_rd_valid && undo_rd_slot[9:8] == 2'(b);

    tcu_ram_256x128 u_ram (
      .clk        (clk),
      .enable     (write_hit || read_hit),
      .write      (write_hit),
      .address    (write_hit ? undo_wr_slot[7:0] : undo_rd_slot[7:0]),
      .write_data (undo_wr_data),
      .read_data  (bank_data[b])
    );
  end

  // Select the bank that was read
  always_ff @(posedge clk) begin
    if (undo_rd_valid) begin
      read_bank_q <= undo_rd_slot[9:8];
    end
  end

  assign undo_rd_data = bank_data[read_bank_q];

endmodule

// Transaction descriptors A and B

module tcu_descriptors (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_wr_valid,
  input  logic [5:0]  a_wr_tag,
  input  logic [27:0] a_wr_data,
  input  logic        a_rd_valid,
  input  logic [5:0]  a_rd_tag,
  output logic        a_rd_grant,
  output logic [27:0] a_rd_data,
  output logic        a_rd_data_valid,

  input  logic        b_wr_valid,
  input  logic [5:0]  b_wr_tag,
  input  logic [27:0] b_wr_data,

  input  logic        sw_fetch_valid,
  input  logic [5:0]  sw_fetch_tag,
  output logic [27:0] sw_a_data,
  output logic [27:0] sw_b_data,
  output logic        sw_done
);

  logic        sw_a_wait_q;
  logic        sw_b_wait_q;
  logic        sw_a_read_q;
  logic        sw_b_read_q;
  logic        sw_a_have_q;
  logic        sw_b_have_q;
  logic [5:0]  sw_tag_q;

  logic        sw_a_go;
  logic        sw_b_go;
  logic        sw_a_ready;
  logic        sw_b_ready;
  logic        sw_finish;
  logic [5:0]  a_address;
  logic [5:0]  b_address;
  logic [27:0] b_rd_data;

  // Serve A in the order ingest write, sequencer read, software read
  assign a_rd_grant = a_rd_valid && !a_wr_valid;
  assign sw_a_go = sw_a_wait_q && !a_wr_valid && !a_rd_valid && !sw_fetch_valid;

  always_comb begin
    if (a_wr_valid) begin
      a_address = a_wr_tag;
    end else if (a_rd_valid) begin
      a_address = a_rd_tag;
    end else begin
      a_address = sw_tag_q;
    end
  end

  tcu_ram_64x28 u_desc_a (
    .clk        (clk),
    .enable     (a_wr_valid || a_rd_valid || sw_a_go),
    .write      (a_wr_valid),
    .address    (a_address),
    .write_data (a_wr_data),
    .read_data  (a_rd_data)
  );

  // Serve B in the order sequencer write, software read
  assign sw_b_go = sw_b_wait_q && !b_wr_valid && !sw_fetch_valid;
  assign b_address = b_wr_valid ? b_wr_tag : sw_tag_q;

  tcu_ram_64x28 u_desc_b (
    .clk        (clk),
    .enable     (b_wr_valid || sw_b_go),
    .write      (b_wr_valid),
    .address    (b_address),
    .write_data (b_wr_data),
    .read_data  (b_rd_data)
  );

  // Fetch both descriptors for software and signal when both are captured
  assign sw_a_ready = sw_a_have_q || sw_a_read_q;
  assign sw_b_ready = sw_b_have_q || sw_b_read_q;
  assign sw_finish = (sw_a_read_q || sw_b_read_q) && sw_a_ready && sw_b_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_rd_data_valid <= 1'b0;
      sw_a_wait_q <= 1'b0;
      sw_b_wait_q <= 1'b0;
      sw_a_read_q <= 1'b0;
      sw_b_read_q <= 1'b0;
      sw_a_have_q <= 1'b0;
      sw_b_have_q <= 1'b0;
      sw_done <= 1'b0;
    end else begin
      a_rd_data_valid <= a_rd_grant;
      sw_a_read_q <= sw_a_go;
      sw_b_read_q <= sw_b_go;
      if (sw_fetch_valid) begin
        sw_a_wait_q <= 1'b1;
        sw_b_wait_q <= 1'b1;
        sw_a_have_q <= 1'b0;
        sw_b_have_q <= 1'b0;
        sw_done <= 1'b0;
      end else begin
        if (sw_a_go) begin
          sw_a_wait_q <= 1'b0;
        end
        if (sw_b_go) begin
          sw_b_wait_q <= 1'b0;
        end
        sw_a_have_q <= sw_a_ready && !sw_finish;
        sw_b_have_q <= sw_b_ready && !sw_finish;
        sw_done <= sw_finish;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sw_fetch_valid) begin
      sw_tag_q <= sw_fetch_tag;
    end
    if (sw_a_read_q) begin
      sw_a_data <= a_rd_data;
    end
    if (sw_b_read_q) begin
      sw_b_data <= b_rd_data;
    end
  end

endmodule

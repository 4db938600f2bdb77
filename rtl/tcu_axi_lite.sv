// AXI4-Lite register slave
module tcu_axi_lite (
  input  logic        clk_axi,
  input  logic        s_axi_aresetn,

  // Write address, data and response
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  // Read address and data
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Register block
  input  logic        access_ready,
  output logic        reg_wr_valid,
  output logic [11:2] reg_wr_addr,
  output logic [31:0] reg_wr_data,
  output logic [3:0]  reg_wr_strb,
  input  logic        reg_wr_error,
  output logic [11:2] reg_rd_addr,
  input  logic [31:0] reg_rd_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aresetn_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        address_held_q;
  logic        data_held_q;
  logic [11:2] address_q;
  logic [31:0] data_q;
  logic [3:0]  strobe_q;
  logic        accept_allowed;
  logic        aw_accept;
  logic        w_accept;
  logic        b_done;
  logic        ar_accept;
  logic        r_done;
  logic        write_now;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        rvalid_next;

  // Retime the interface reset
  always_ff @(posedge clk_axi) begin
    aresetn_q <= s_axi_aresetn;
  end

  // Handshakes
  assign aw_accept = s_axi_awvalid && awready_q;
  assign w_accept = s_axi_wvalid && wready_q;
  assign b_done = bvalid_q && s_axi_bready;
  assign ar_accept = s_axi_arvalid && arready_q;
  assign r_done = rvalid_q && s_axi_rready;

  // Apply a write once address and data are both held
  assign write_now = address_held_q && data_held_q;

  assign address_held_next = (address_held_q || aw_accept) && !write_now;
  assign data_held_next = (data_held_q || w_accept) && !write_now;
  assign bvalid_next = write_now || (bvalid_q && !b_done);
  assign rvalid_next = ar_accept || (rvalid_q && !r_done);

  // Allow new transfers
  // The ready registers fall at the first edge that samples s_axi_aresetn low, and
  // stay low while the register block is in reset or about to enter it, so that no
  // transfer is accepted that a reset would lose.
  assign accept_allowed = s_axi_aresetn && access_ready;

  // Write channel state
  always_ff @(posedge clk_axi) begin
    if (!aresetn_q) begin
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      address_held_q <= address_held_next;
      data_held_q <= data_held_next;
      bvalid_q <= bvalid_next;
      if (write_now) begin
        bresp_q <= reg_wr_error ? RESP_SLVERR : RESP_OKAY;
      end
      awready_q <= accept_allowed && !address_held_next && !bvalid_next;
      wready_q <= accept_allowed && !data_held_next && !bvalid_next;
    end
  end

  // Hold the write address and data
  always_ff @(posedge clk_axi) begin
    if (aw_accept) begin
      address_q <= s_axi_awaddr;
    end
    if (w_accept) begin
      data_q <= s_axi_wdata;
      strobe_q <= s_axi_wstrb;
    end
  end

  // Read channel state
  always_ff @(posedge clk_axi) begin
    if (!aresetn_q) begin
      rvalid_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      rvalid_q <= rvalid_next;
      arready_q <= accept_allowed && !rvalid_next;
    end
  end

  // Capture read data at the accepting edge
  always_ff @(posedge clk_axi) begin
    if (ar_accept) begin
      rdata_q <= reg_rd_data;
    end
  end

  assign reg_wr_valid = write_now && aresetn_q;
  assign reg_wr_addr = address_q;
  assign reg_wr_data = data_q;
  assign reg_wr_strb = strobe_q;
  assign reg_rd_addr = s_axi_araddr;

  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = RESP_OKAY;

endmodule

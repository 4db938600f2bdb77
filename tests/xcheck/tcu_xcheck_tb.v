// Control outputs after reset
`timescale 1ps/1ps
module tcu_xcheck_tb;

  localparam integer HALF_PERIOD = 444;
  localparam integer CYCLES = 400;
  localparam integer RECORDS = 4;
  localparam [11:0] GROUPS = {3'd7, 3'd5, 3'd3, 3'd0};

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          s_axi_aresetn = 1'b0;
  reg          upd_valid = 1'b0;
  reg  [255:0] upd_data = 256'd0;
  reg          s_axi_awvalid = 1'b0;
  reg  [11:0]  s_axi_awaddr = 12'd0;
  reg  [2:0]   s_axi_awprot = 3'd0;
  reg          s_axi_wvalid = 1'b0;
  reg  [31:0]  s_axi_wdata = 32'd0;
  reg  [3:0]   s_axi_wstrb = 4'd0;
  reg          s_axi_bready = 1'b1;
  reg          s_axi_arvalid = 1'b0;
  reg  [11:0]  s_axi_araddr = 12'd0;
  reg  [2:0]   s_axi_arprot = 3'd0;
  reg          s_axi_rready = 1'b1;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  wire         upd_ready;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         stat_irq;
  wire         stat_busy;
  wire         axi_phase;
  wire [15:0]  scan_out;

  // Stage groups that accept every operation and return zero
  `define STAGE_GROUP(g) \
    wire [1:0] sg``g``_wr_op; \
    wire sg``g``_wr_ver; \
    wire [2:0] sg``g``_wr_table; \
    wire [14:0] sg``g``_wr_index; \
    wire [15:0] sg``g``_wr_mask; \
    wire [127:0] sg``g``_wr_data; \
    wire sg``g``_version; \
    wire sg``g``_rtn_ok = 1'b1; \
    wire [127:0] sg``g``_rtn_data = 128'd0;
  `STAGE_GROUP(0)
  `STAGE_GROUP(1)
  `STAGE_GROUP(2)
  `STAGE_GROUP(3)
  `STAGE_GROUP(4)
  `STAGE_GROUP(5)
  `STAGE_GROUP(6)
  `STAGE_GROUP(7)

  tcu dut (.*);

  always #HALF_PERIOD clk = !clk;

  // Check one output, report the first unknown of each
  integer unknowns = 0;
  integer cycle = 0;
  reg checking = 1'b0;
  reg [27:0] reported = 28'd0;
  task check;
    input integer index;
    input [8*16-1:0] name;
    input [15:0] value;
    begin
      if (^value === 1'bx) begin
        if (!reported[index]) begin
          $display("cycle %0d: %0s is unknown (%0b)", cycle, name, value);
        end
        reported[index] = 1'b1;
        unknowns = unknowns + 1;
      end
    end
  endtask

  // Check every control output at each rising edge
  integer operations = 0;
  integer flips = 0;
  reg last_version = 1'b0;
  reg [15:0] operation;
  always @(posedge clk) begin
    if (checking) begin
      cycle = cycle + 1;
      check(0, "upd_ready", upd_ready);
      check(1, "s_axi_awready", s_axi_awready);
      check(2, "s_axi_wready", s_axi_wready);
      check(3, "s_axi_bvalid", s_axi_bvalid);
      check(4, "s_axi_bresp", s_axi_bresp);
      check(5, "s_axi_arready", s_axi_arready);
      check(6, "s_axi_rvalid", s_axi_rvalid);
      check(7, "s_axi_rresp", s_axi_rresp);
      check(8, "stat_irq", stat_irq);
      check(9, "stat_busy", stat_busy);
      check(10, "axi_phase", axi_phase);
      check(11, "scan_out", scan_out);
      check(12, "sg0_wr_op", sg0_wr_op);
      check(13, "sg1_wr_op", sg1_wr_op);
      check(14, "sg2_wr_op", sg2_wr_op);
      check(15, "sg3_wr_op", sg3_wr_op);
      check(16, "sg4_wr_op", sg4_wr_op);
      check(17, "sg5_wr_op", sg5_wr_op);
      check(18, "sg6_wr_op", sg6_wr_op);
      check(19, "sg7_wr_op", sg7_wr_op);
      check(20, "sg0_version", sg0_version);
      check(21, "sg1_version", sg1_version);
      check(22, "sg2_version", sg2_version);
      check(23, "sg3_version", sg3_version);
      check(24, "sg4_version", sg4_version);
      check(25, "sg5_version", sg5_version);
      check(26, "sg6_version", sg6_version);
      check(27, "sg7_version", sg7_version);
      operation = {sg0_wr_op, sg1_wr_op, sg2_wr_op, sg3_wr_op, sg4_wr_op, sg5_wr_op, sg6_wr_op, sg7_wr_op};
      if (^operation !== 1'bx && operation != 16'd0) begin
        operations = operations + 1;
        $display("cycle %0d: operation on the stage-group ports", cycle);
      end
      if (sg0_version !== 1'bx && sg0_version !== last_version) begin
        flips = flips + 1;
        $display("cycle %0d: version changes to %b", cycle, sg0_version);
      end
      last_version = sg0_version;
    end
  end

  // Offer one-record transactions to groups 0, 3, 5 and 7
  integer accepted = 0;
  always @(posedge clk) begin
    if (checking && upd_valid && upd_ready === 1'b1) begin
      accepted = accepted + 1;
      $display("cycle %0d: record %0d accepted", cycle, accepted);
    end
  end
  always @(negedge clk) begin
    if (checking && accepted < RECORDS) begin
      upd_valid <= 1'b1;
      upd_data <= {84'd0, 1'b1, 6'(accepted + 1), GROUPS[3 * accepted +: 3], 3'd1, 15'(accepted + 40), 16'hffff,
                   {4{32'hc0de0000 + accepted}}};
    end else begin
      upd_valid <= 1'b0;
    end
  end

  // Read the identification register once, on the clk_axi edges that axi_phase marks
  reg read_started = 1'b0;
  integer responses = 0;
  always @(posedge clk) begin
    if (axi_phase === 1'b1 && s_axi_arvalid && s_axi_arready === 1'b1) begin
      s_axi_arvalid <= 1'b0;
      $display("cycle %0d: read address accepted", cycle);
    end
    if (axi_phase === 1'b1 && s_axi_rvalid === 1'b1) begin
      responses = responses + 1;
      $display("cycle %0d: read data %h, response %b", cycle, s_axi_rdata, s_axi_rresp);
    end
  end
  always @(negedge clk) begin
    if (cycle == 20 && !read_started) begin
      read_started <= 1'b1;
      s_axi_arvalid <= 1'b1;
    end
  end

  // Reset both domains, release the core first
  initial begin
    $display("reset asserted");
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    $display("rst_n released");
    repeat (8) @(negedge clk);
    s_axi_aresetn = 1'b1;
    $display("s_axi_aresetn released, checking %0d cycles", CYCLES);
    checking = 1'b1;
    repeat (CYCLES) @(negedge clk);

    $display("%0d unknown values, %0d records accepted, %0d operations, %0d version changes, %0d read responses",
             unknowns, accepted, operations, flips, responses);
    if (unknowns == 0 && accepted == RECORDS && operations >= RECORDS && flips > 0 && responses == 1) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

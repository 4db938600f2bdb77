// Bus trunk to the stage-group ports
module tcu_trunk
  import tcu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [3:0]                      rtn_latency,

  // Operation register of the sequencer
  input  logic                            op_valid,
  input  logic [1:0]                      op_kind,
  input  logic                            op_ver,
  input  logic [GROUP_W-1:0]              op_group,
  input  logic [TABLE_W-1:0]              op_table,
  input  logic [INDEX_W-1:0]              op_index,
  input  logic [MASK_W-1:0]               op_mask,
  input  logic [ENTRY_W-1:0]              op_data,
  input  logic                            version,

  // Merged return to the sequencer
  output logic                            return_ok,
  output logic [ENTRY_W-1:0]              return_data,

  // Stage-group ports
  output logic [GROUPS-1:0][1:0]          sg_wr_op,
  output logic [GROUPS-1:0]               sg_wr_ver,
  output logic [GROUPS-1:0][TABLE_W-1:0]  sg_wr_table,
  output logic [GROUPS-1:0][INDEX_W-1:0]  sg_wr_index,
  output logic [GROUPS-1:0][MASK_W-1:0]   sg_wr_mask,
  output logic [GROUPS-1:0][ENTRY_W-1:0]  sg_wr_data,
  output logic [GROUPS-1:0]               sg_version,
  input  logic [GROUPS-1:0]               sg_rtn_ok,
  input  logic [GROUPS-1:0][ENTRY_W-1:0]  sg_rtn_data
);

  // Centre station state
  logic                 centre_valid_q;
  logic                 centre_gated_clk;
  logic [1:0]           centre_kind_q;
  logic                 centre_ver_q;
  logic [GROUP_W-1:0]   centre_group_q;
  logic [TABLE_W-1:0]   centre_table_q;
  logic [INDEX_W-1:0]   centre_index_q;
  logic [MASK_W-1:0]    centre_mask_q;
  logic [ENTRY_W-1:0]   centre_data_q;
  logic                 centre_version_q;
  logic                 centre_rtn_load;
  logic                 centre_rtn_gated_clk;
  logic                 centre_rtn_valid_q;
  logic                 centre_rtn_ok_q;
  logic [ENTRY_W-1:0]   centre_rtn_data_q;

  // Quarter station outputs
  logic [1:0]               quarter_valid;
  logic [1:0][1:0]          quarter_kind;
  logic [1:0]               quarter_ver;
  logic [1:0][1:0]          quarter_group;
  logic [1:0][TABLE_W-1:0]  quarter_table;
  logic [1:0][INDEX_W-1:0]  quarter_index;
  logic [1:0][MASK_W-1:0]   quarter_mask;
  logic [1:0][ENTRY_W-1:0]  quarter_data;
  logic [1:0]               quarter_version;
  logic [1:0]               quarter_rtn_valid;
  logic [1:0]               quarter_rtn_ok;
  logic [1:0][ENTRY_W-1:0]  quarter_rtn_data;

  // Port station returns
  logic [GROUPS-1:0]              port_rtn_valid;
  logic [GROUPS-1:0]              port_rtn_ok;
  logic [GROUPS-1:0][ENTRY_W-1:0] port_rtn_data;

  // Register the operation at the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid_q <= 1'b0;
    end else begin
      centre_valid_q <= op_valid;
    end
  end

  tcu_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (centre_gated_clk)
  );

  always_ff @(posedge centre_gated_clk) begin
    centre_kind_q <= op_kind;
    centre_ver_q <= op_ver;
    centre_group_q <= op_group;
    centre_table_q <= op_table;
    centre_index_q <= op_index;
    centre_mask_q <= op_mask;
    centre_data_q <= op_data;
  end

  // Register the version at the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_version_q <= 1'b0;
    end else begin
      centre_version_q <= version;
    end
  end

  // Quarter stations, west (groups 0 to 3) and east (groups 4 to 7)
  for (genvar side = 0; side < 2; side++) begin : g_quarter
    logic                 take;
    logic                 valid_q;
    logic                 gated_clk;
    logic [1:0]           kind_q;
    logic                 ver_q;
    logic [1:0]           group_q;
    logic [TABLE_W-1:0]   table_q;
    logic [INDEX_W-1:0]   index_q;
    logic [MASK_W-1:0]    mask_q;
    logic [ENTRY_W-1:0]   data_q;
    logic                 version_q;
    logic [3:0]           port_valid;
    logic                 rtn_load;
    logic                 rtn_gated_clk;
    logic                 rtn_valid_q;
    logic                 rtn_ok_q;
    logic [ENTRY_W-1:0]   rtn_data_q;

    // Select this side's operations
    assign take = centre_valid_q && (centre_group_q[2] == side[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= take;
      end
    end

    tcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      kind_q <= centre_kind_q;
      ver_q <= centre_ver_q;
      group_q <= centre_group_q[1:0];
      table_q <= centre_table_q;
      index_q <= centre_index_q;
      mask_q <= centre_mask_q;
      data_q <= centre_data_q;
    end

    // Pass the version on
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        version_q <= 1'b0;
      end else begin
        version_q <= centre_version_q;
      end
    end

    // Merge the four ports' returns
    assign port_valid = port_rtn_valid[side*4 +: 4];
    assign rtn_load = (|port_valid) || rtn_valid_q || !rst_n;

    tcu_clock_gate u_rtn_gate (
      .clk         (clk),
      .enable      (rtn_load),
      .test_enable (scan_en),
      .gated_clk   (rtn_gated_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rtn_valid_q <= 1'b0;
      end else begin
        rtn_valid_q <= |port_valid;
      end
    end

    always_ff @(posedge rtn_gated_clk) begin
      rtn_ok_q <= |port_rtn_ok[side*4 +: 4];
      rtn_data_q <= port_rtn_data[side*4] | port_rtn_data[side*4+1] | port_rtn_data[side*4+2] | port_rtn_data[side*4+3];
    end

    assign quarter_valid[side] = valid_q;
    assign quarter_kind[side] = kind_q;
    assign quarter_ver[side] = ver_q;
    assign quarter_group[side] = group_q;
    assign quarter_table[side] = table_q;
    assign quarter_index[side] = index_q;
    assign quarter_mask[side] = mask_q;
    assign quarter_data[side] = data_q;
    assign quarter_version[side] = version_q;
    assign quarter_rtn_valid[side] = rtn_valid_q;
    assign quarter_rtn_ok[side] = rtn_ok_q;
    assign quarter_rtn_data[side] = rtn_data_q;
  end

  // Port stations
  for (genvar g = 0; g < GROUPS; g++) begin : g_port
    tcu_port_station #(
      .GROUP (g)
    ) u_station (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .rtn_latency (rtn_latency),
      .in_valid    (quarter_valid[g/4]),
      .in_group    (quarter_group[g/4]),
      .in_kind     (quarter_kind[g/4]),
      .in_ver      (quarter_ver[g/4]),
      .in_table    (quarter_table[g/4]),
      .in_index    (quarter_index[g/4]),
      .in_mask     (quarter_mask[g/4]),
      .in_data     (quarter_data[g/4]),
      .in_version  (quarter_version[g/4]),
      .wr_op       (sg_wr_op[g]),
      .wr_ver      (sg_wr_ver[g]),
      .wr_table    (sg_wr_table[g]),
      .wr_index    (sg_wr_index[g]),
      .wr_mask     (sg_wr_mask[g]),
      .wr_data     (sg_wr_data[g]),
      .version     (sg_version[g]),
      .rtn_ok      (sg_rtn_ok[g]),
      .rtn_data    (sg_rtn_data[g]),
      .out_valid   (port_rtn_valid[g]),
      .out_ok      (port_rtn_ok[g]),
      .out_data    (port_rtn_data[g])
    );
  end

  // Merge the quarters' returns at the centre
  assign centre_rtn_load = (|quarter_rtn_valid) || centre_rtn_valid_q || !rst_n;

  tcu_clock_gate u_centre_rtn_gate (
    .clk         (clk),
    .enable      (centre_rtn_load),
    .test_enable (scan_en),
    .gated_clk   (centre_rtn_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_rtn_valid_q <= 1'b0;
    end else begin
      centre_rtn_valid_q <= |quarter_rtn_valid;
    end
  end

  always_ff @(posedge centre_rtn_gated_clk) begin
    centre_rtn_ok_q <= |quarter_rtn_ok;
    centre_rtn_data_q <= quarter_rtn_data[0] | quarter_rtn_data[1];
  end

  assign return_ok = centre_rtn_ok_q;
  assign return_data = centre_rtn_data_q;

endmodule

// Ivinghoe-TCU table-update commit unit
module tcu
  import tcu_pkg::*;
#(
  parameter int N_INFLIGHT = 16
) (
  // Clock and resets
  input  logic                clk,
  input  logic                rst_n,
  input  logic                s_axi_aresetn,

  // Update stream
  input  logic                upd_valid,
  output logic                upd_ready,
  input  logic [255:0]        upd_data,

  // AXI4-Lite
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  // Address bits 1:0 and the protection bits are accepted and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         s_axi_awaddr,
  input  logic [2:0]          s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         s_axi_araddr,
  input  logic [2:0]          s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,

  // Status
  output logic                stat_irq,
  output logic                stat_busy,
  output logic                axi_phase,

  // Scan
  // The chains are stitched after placement, so scan_mode and scan_in have no
  // load in the RTL and scan_out is tied low until then.
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_mode,
  input  logic [15:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out,

  // Stage group 0
  output logic [1:0]          sg0_wr_op,
  output logic                sg0_wr_ver,
  output logic [2:0]          sg0_wr_table,
  output logic [14:0]         sg0_wr_index,
  output logic [15:0]         sg0_wr_mask,
  output logic [127:0]        sg0_wr_data,
  input  logic                sg0_rtn_ok,
  input  logic [127:0]        sg0_rtn_data,
  output logic                sg0_version,

  // Stage group 1
  output logic [1:0]          sg1_wr_op,
  output logic                sg1_wr_ver,
  output logic [2:0]          sg1_wr_table,
  output logic [14:0]         sg1_wr_index,
  output logic [15:0]         sg1_wr_mask,
  output logic [127:0]        sg1_wr_data,
  input  logic                sg1_rtn_ok,
  input  logic [127:0]        sg1_rtn_data,
  output logic                sg1_version,

  // Stage group 2
  output logic [1:0]          sg2_wr_op,
  output logic                sg2_wr_ver,
  output logic [2:0]          sg2_wr_table,
  output logic [14:0]         sg2_wr_index,
  output logic [15:0]         sg2_wr_mask,
  output logic [127:0]        sg2_wr_data,
  input  logic                sg2_rtn_ok,
  input  logic [127:0]        sg2_rtn_data,
  output logic                sg2_version,

  // Stage group 3
  output logic [1:0]          sg3_wr_op,
  output logic                sg3_wr_ver,
  output logic [2:0]          sg3_wr_table,
  output logic [14:0]         sg3_wr_index,
  output logic [15:0]         sg3_wr_mask,
  output logic [127:0]        sg3_wr_data,
  input  logic                sg3_rtn_ok,
  input  logic [127:0]        sg3_rtn_data,
  output logic                sg3_version,

  // Stage group 4
  output logic [1:0]          sg4_wr_op,
  output logic                sg4_wr_ver,
  output logic [2:0]          sg4_wr_table,
  output logic [14:0]         sg4_wr_index,
  output logic [15:0]         sg4_wr_mask,
  output logic [127:0]        sg4_wr_data,
  input  logic                sg4_rtn_ok,
  input  logic [127:0]        sg4_rtn_data,
  output logic                sg4_version,

  // Stage group 5
  output logic [1:0]          sg5_wr_op,
  output logic                sg5_wr_ver,
  output logic [2:0]          sg5_wr_table,
  output logic [14:0]         sg5_wr_index,
  output logic [15:0]         sg5_wr_mask,
  output logic [127:0]        sg5_wr_data,
  input  logic                sg5_rtn_ok,
  input  logic [127:0]        sg5_rtn_data,
  output logic                sg5_version,

  // Stage group 6
  output logic [1:0]          sg6_wr_op,
  output logic                sg6_wr_ver,
  output logic [2:0]          sg6_wr_table,
  output logic [14:0]         sg6_wr_index,
  output logic [15:0]         sg6_wr_mask,
  output logic [127:0]        sg6_wr_data,
  input  logic                sg6_rtn_ok,
  input  logic [127:0]        sg6_rtn_data,
  output logic                sg6_version,

  // Stage group 7
  output logic [1:0]          sg7_wr_op,
  output logic                sg7_wr_ver,
  output logic [2:0]          sg7_wr_table,
  output logic [14:0]         sg7_wr_index,
  output logic [15:0]         sg7_wr_mask,
  output logic [127:0]        sg7_wr_data,
  input  logic                sg7_rtn_ok,
  input  logic [127:0]        sg7_rtn_data,
  output logic                sg7_version
);

  localparam int ID_W = $clog2(N_INFLIGHT);

  // Reset tree leaves
  localparam int UNIT_INGEST = 0;
  localparam int UNIT_STAGING = 1;
  localparam int UNIT_DESCRIPTORS = 2;
  localparam int UNIT_CHECKER = 3;
  localparam int UNIT_SEQUENCER = 4;
  localparam int UNIT_UNDO = 5;
  localparam int UNIT_TRUNK = 6;
  localparam int UNIT_REGS = 7;
  localparam int UNIT_DIVIDER = 8;
  localparam int UNITS = 9;

  // Clocks and resets
  logic                        clk_axi;
  logic                        early_rst_n;
  logic                        root_rst_n;
  logic [UNITS-1:0]            unit_rst_n;

  // Staging writes
  logic                        ent_wr_valid;
  logic [3:0]                  ent_wr_bank;
  logic [3:0][7:0]             ent_wr_row;
  logic [ENTRY_W-1:0]          ent_wr_data;
  logic [3:0]                  hdr_wr_valid;
  logic [3:0][7:0]             hdr_wr_row;
  logic [3:0][HEADER_W-1:0]    hdr_wr_data;
  logic [3:0]                  hdr_wr_accept;

  // Walk reads
  logic                        walk_follow;
  logic                        walk_jump_valid;
  logic [SLOT_W-1:0]           walk_jump_slot;
  logic [7:0]                  walk_header_row;
  logic [HEADER_W-1:0]         walk_header_data;
  logic [3:0]                  walk_entry_next;
  logic [ENTRY_W-1:0]          walk_entry_data;

  // Checker lookups and closes
  logic                        lookup_valid;
  logic [KEY_W-1:0]            lookup_key;
  logic [ID_W-1:0]             lookup_id;
  logic                        lookup_alloc;
  logic                        free_id_valid;
  logic [ID_W-1:0]             free_id;
  logic                        close_valid;
  logic [ID_W-1:0]             close_id;
  logic [SLOT_W-1:0]           close_head;
  logic [TAG_W-1:0]            close_tag;
  logic                        close_discard;
  logic [1:0]                  close_cause;
  logic [N_INFLIGHT-1:0]       pending_ids;
  logic                        checker_busy;

  // Picks
  logic                        pick_valid;
  logic [ID_W-1:0]             pick_id;
  logic [SLOT_W-1:0]           pick_head;
  logic [TAG_W-1:0]            pick_tag;
  logic                        pick_discard;
  logic [1:0]                  pick_cause;
  logic                        pick_take;

  // Descriptors
  logic                        desc_a_wr_valid;
  logic [TAG_W-1:0]            desc_a_wr_tag;
  logic [DESC_W-1:0]           desc_a_wr_data;
  logic                        a_rd_valid;
  logic [TAG_W-1:0]            a_rd_tag;
  logic                        a_rd_grant;
  logic [DESC_W-1:0]           a_rd_data;
  logic                        a_rd_data_valid;
  logic                        b_wr_valid;
  logic [TAG_W-1:0]            b_wr_tag;
  logic [DESC_W-1:0]           b_wr_data;
  logic                        sw_fetch_valid;
  logic [TAG_W-1:0]            sw_fetch_tag;
  logic [DESC_W-1:0]           sw_a_data;
  logic [DESC_W-1:0]           sw_b_data;
  logic                        sw_done;

  // Undo log
  logic                        undo_wr_valid;
  logic [SLOT_W-1:0]           undo_wr_slot;
  logic [ENTRY_W-1:0]          undo_wr_data;
  logic                        undo_rd_valid;
  logic [SLOT_W-1:0]           undo_rd_slot;
  logic [ENTRY_W-1:0]          undo_rd_data;

  // Trunk
  logic                        op_valid;
  logic [1:0]                  op_kind;
  logic                        op_ver;
  logic [GROUP_W-1:0]          op_group;
  logic [TABLE_W-1:0]          op_table;
  logic [INDEX_W-1:0]          op_index;
  logic [MASK_W-1:0]           op_mask;
  logic [ENTRY_W-1:0]          op_data;
  logic                        version;
  logic                        return_ok;
  logic [ENTRY_W-1:0]          return_data;
  logic [GROUPS-1:0][1:0]          sg_wr_op;
  logic [GROUPS-1:0]               sg_wr_ver;
  logic [GROUPS-1:0][TABLE_W-1:0]  sg_wr_table;
  logic [GROUPS-1:0][INDEX_W-1:0]  sg_wr_index;
  logic [GROUPS-1:0][MASK_W-1:0]   sg_wr_mask;
  logic [GROUPS-1:0][ENTRY_W-1:0]  sg_wr_data;
  logic [GROUPS-1:0]               sg_version;
  logic [GROUPS-1:0]               sg_rtn_ok;
  logic [GROUPS-1:0][ENTRY_W-1:0]  sg_rtn_data;

  // Sequencer status and events
  logic                        retire_valid;
  logic [TAG_W-1:0]            retire_tag;
  logic                        committed_event;
  logic                        rejected_event;
  logic                        entries_event;
  logic                        flip_event;
  logic                        rollback_event;
  logic                        fatal;
  logic                        rollback_active;
  logic                        seq_busy;

  // Ingest status
  logic                        error_valid;
  logic [TAG_W-1:0]            error_tag;
  logic [1:0]                  error_cause;
  logic                        ingest_busy;
  logic [10:0]                 free_slots;

  // Register access
  logic                        access_ready;
  logic                        reg_wr_valid;
  logic [11:2]                 reg_wr_addr;
  logic [31:0]                 reg_wr_data;
  logic [3:0]                  reg_wr_strb;
  logic                        reg_wr_error;
  logic [11:2]                 reg_rd_addr;
  logic [31:0]                 reg_rd_data;
  logic [3:0]                  rtn_latency;
  logic [15:0]                 flip_gap;

  // Reset tree
  tcu_reset_pipe #(
    .UNITS (UNITS)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .early_rst_n (early_rst_n),
    .root_rst_n  (root_rst_n),
    .unit_rst_n  (unit_rst_n)
  );

  // Register clock
  tcu_clock_divider u_divider (
    .clk        (clk),
    .root_rst_n (root_rst_n),
    .rst_n      (unit_rst_n[UNIT_DIVIDER]),
    .scan_en    (scan_en),
    .clk_axi    (clk_axi),
    .axi_phase  (axi_phase)
  );

  // Ingest
  tcu_ingest #(
    .N_INFLIGHT (N_INFLIGHT)
  ) u_ingest (
    .clk              (clk),
    .rst_n            (unit_rst_n[UNIT_INGEST]),
    .early_rst_n      (early_rst_n),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_data         (upd_data),
    .ent_wr_valid     (ent_wr_valid),
    .ent_wr_bank      (ent_wr_bank),
    .ent_wr_row       (ent_wr_row),
    .ent_wr_data      (ent_wr_data),
    .walk_entry_next  (walk_entry_next),
    .hdr_wr_valid     (hdr_wr_valid),
    .hdr_wr_row       (hdr_wr_row),
    .hdr_wr_data      (hdr_wr_data),
    .hdr_wr_accept    (hdr_wr_accept),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .lookup_id        (lookup_id),
    .lookup_alloc     (lookup_alloc),
    .free_id_valid    (free_id_valid),
    .free_id          (free_id),
    .close_valid      (close_valid),
    .close_id         (close_id),
    .close_head       (close_head),
    .close_tag        (close_tag),
    .close_discard    (close_discard),
    .close_cause      (close_cause),
    .pending_ids      (pending_ids),
    .desc_a_wr_valid  (desc_a_wr_valid),
    .desc_a_wr_tag    (desc_a_wr_tag),
    .desc_a_wr_data   (desc_a_wr_data),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .error_valid      (error_valid),
    .error_tag        (error_tag),
    .error_cause      (error_cause),
    .ingest_busy      (ingest_busy),
    .free_slots       (free_slots)
  );

  // Staging banks
  tcu_staging u_staging (
    .clk               (clk),
    .rst_n             (unit_rst_n[UNIT_STAGING]),
    .walk_follow       (walk_follow),
    .walk_jump_valid   (walk_jump_valid),
    .walk_jump_slot    (walk_jump_slot),
    .walk_header_row   (walk_header_row),
    .walk_header_data  (walk_header_data),
    .walk_entry_next   (walk_entry_next),
    .walk_entry_data   (walk_entry_data),
    .ent_wr_valid      (ent_wr_valid),
    .ent_wr_bank       (ent_wr_bank),
    .ent_wr_row        (ent_wr_row),
    .ent_wr_data       (ent_wr_data),
    .hdr_wr_valid      (hdr_wr_valid),
    .hdr_wr_row        (hdr_wr_row),
    .hdr_wr_data       (hdr_wr_data),
    .hdr_wr_accept     (hdr_wr_accept)
  );

  // Transaction descriptors
  tcu_descriptors u_descriptors (
    .clk             (clk),
    .rst_n           (unit_rst_n[UNIT_DESCRIPTORS]),
    .a_wr_valid      (desc_a_wr_valid),
    .a_wr_tag        (desc_a_wr_tag),
    .a_wr_data       (desc_a_wr_data),
    .a_rd_valid      (a_rd_valid),
    .a_rd_tag        (a_rd_tag),
    .a_rd_grant      (a_rd_grant),
    .a_rd_data       (a_rd_data),
    .a_rd_data_valid (a_rd_data_valid),
    .b_wr_valid      (b_wr_valid),
    .b_wr_tag        (b_wr_tag),
    .b_wr_data       (b_wr_data),
    .sw_fetch_valid  (sw_fetch_valid),
    .sw_fetch_tag    (sw_fetch_tag),
    .sw_a_data       (sw_a_data),
    .sw_b_data       (sw_b_data),
    .sw_done         (sw_done)
  );

  // Dependency checker
  tcu_checker #(
    .N_INFLIGHT (N_INFLIGHT)
  ) u_checker (
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_CHECKER]),
    .lookup_valid  (lookup_valid),
    .lookup_key    (lookup_key),
    .lookup_id     (lookup_id),
    .lookup_alloc  (lookup_alloc),
    .free_id_valid (free_id_valid),
    .free_id       (free_id),
    .close_valid   (close_valid),
    .close_id      (close_id),
    .close_head    (close_head),
    .close_tag     (close_tag),
    .close_discard (close_discard),
    .close_cause   (close_cause),
    .pending_ids   (pending_ids),
    .pick_valid    (pick_valid),
    .pick_id       (pick_id),
    .pick_head     (pick_head),
    .pick_tag      (pick_tag),
    .pick_discard  (pick_discard),
    .pick_cause    (pick_cause),
    .pick_take     (pick_take),
    .checker_busy  (checker_busy)
  );

  // Commit sequencer
  tcu_sequencer #(
    .N_INFLIGHT (N_INFLIGHT)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (unit_rst_n[UNIT_SEQUENCER]),
    .pick_valid        (pick_valid),
    .pick_id           (pick_id),
    .pick_head         (pick_head),
    .pick_tag          (pick_tag),
    .pick_discard      (pick_discard),
    .pick_cause        (pick_cause),
    .pick_take         (pick_take),
    .walk_follow       (walk_follow),
    .walk_jump_valid   (walk_jump_valid),
    .walk_jump_slot    (walk_jump_slot),
    .walk_header_row   (walk_header_row),
    .walk_header_data  (walk_header_data),
    .walk_entry_next   (walk_entry_next),
    .walk_entry_data   (walk_entry_data),
    .undo_wr_valid     (undo_wr_valid),
    .undo_wr_slot      (undo_wr_slot),
    .undo_wr_data      (undo_wr_data),
    .undo_rd_valid     (undo_rd_valid),
    .undo_rd_slot      (undo_rd_slot),
    .undo_rd_data      (undo_rd_data),
    .a_rd_valid        (a_rd_valid),
    .a_rd_tag          (a_rd_tag),
    .a_rd_grant        (a_rd_grant),
    .a_rd_data         (a_rd_data),
    .a_rd_data_valid   (a_rd_data_valid),
    .b_wr_valid        (b_wr_valid),
    .b_wr_tag          (b_wr_tag),
    .b_wr_data         (b_wr_data),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_ver            (op_ver),
    .op_group          (op_group),
    .op_table          (op_table),
    .op_index          (op_index),
    .op_mask           (op_mask),
    .op_data           (op_data),
    .version           (version),
    .return_ok         (return_ok),
    .return_data       (return_data),
    .rtn_latency       (rtn_latency),
    .flip_gap          (flip_gap),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .committed_event   (committed_event),
    .rejected_event    (rejected_event),
    // Discarded transactions are already counted as protocol errors at ingest.
    /* verilator lint_off PINCONNECTEMPTY */
    .discarded_event   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .entries_event     (entries_event),
    .flip_event        (flip_event),
    .rollback_event    (rollback_event),
    .fatal             (fatal),
    .rollback_active   (rollback_active),
    .seq_busy          (seq_busy)
  );

  // Undo log
  tcu_undo u_undo (
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_UNDO]),
    .undo_wr_valid (undo_wr_valid),
    .undo_wr_slot  (undo_wr_slot),
    .undo_wr_data  (undo_wr_data),
    .undo_rd_valid (undo_rd_valid),
    .undo_rd_slot  (undo_rd_slot),
    .undo_rd_data  (undo_rd_data)
  );

  // Bus trunk
  tcu_trunk u_trunk (
    .clk         (clk),
    .rst_n       (unit_rst_n[UNIT_TRUNK]),
    .scan_en     (scan_en),
    .rtn_latency (rtn_latency),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_ver      (op_ver),
    .op_group    (op_group),
    .op_table    (op_table),
    .op_index    (op_index),
    .op_mask     (op_mask),
    .op_data     (op_data),
    .version     (version),
    .return_ok   (return_ok),
    .return_data (return_data),
    .sg_wr_op    (sg_wr_op),
    .sg_wr_ver   (sg_wr_ver),
    .sg_wr_table (sg_wr_table),
    .sg_wr_index (sg_wr_index),
    .sg_wr_mask  (sg_wr_mask),
    .sg_wr_data  (sg_wr_data),
    .sg_version  (sg_version),
    .sg_rtn_ok   (sg_rtn_ok),
    .sg_rtn_data (sg_rtn_data)
  );

  // Registers
  tcu_regs u_regs (
    .clk             (clk),
    .rst_n           (unit_rst_n[UNIT_REGS]),
    .early_rst_n     (early_rst_n),
    .axi_phase       (axi_phase),
    .access_ready    (access_ready),
    .wr_valid        (reg_wr_valid),
    .wr_addr         (reg_wr_addr),
    .wr_data         (reg_wr_data),
    .wr_strb         (reg_wr_strb),
    .wr_error        (reg_wr_error),
    .rd_addr         (reg_rd_addr),
    .rd_data         (reg_rd_data),
    .ingest_busy     (ingest_busy),
    .checker_busy    (checker_busy),
    .seq_busy        (seq_busy),
    .fatal           (fatal),
    .version         (version),
    .rollback_active (rollback_active),
    .free_slots      (free_slots),
    .committed_event (committed_event),
    .rejected_event  (rejected_event),
    .entries_event   (entries_event),
    .flip_event      (flip_event),
    .rollback_event  (rollback_event),
    .error_valid     (error_valid),
    .error_tag       (error_tag),
    .error_cause     (error_cause),
    .sw_fetch_valid  (sw_fetch_valid),
    .sw_fetch_tag    (sw_fetch_tag),
    .sw_done         (sw_done),
    .sw_a_data       (sw_a_data),
    .sw_b_data       (sw_b_data),
    .rtn_latency     (rtn_latency),
    .flip_gap        (flip_gap),
    .stat_irq        (stat_irq),
    .stat_busy       (stat_busy)
  );

  // AXI4-Lite slave
  tcu_axi_lite u_axi (
    .clk_axi       (clk_axi),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr[11:2]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr[11:2]),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .access_ready  (access_ready),
    .reg_wr_valid  (reg_wr_valid),
    .reg_wr_addr   (reg_wr_addr),
    .reg_wr_data   (reg_wr_data),
    .reg_wr_strb   (reg_wr_strb),
    .reg_wr_error  (reg_wr_error),
    .reg_rd_addr   (reg_rd_addr),
    .reg_rd_data   (reg_rd_data)
  );

  // Stage-group pins
  assign sg0_wr_op = sg_wr_op[0];
  assign sg0_wr_ver = sg_wr_ver[0];
  assign sg0_wr_table = sg_wr_table[0];
  assign sg0_wr_index = sg_wr_index[0];
  assign sg0_wr_mask = sg_wr_mask[0];
  assign sg0_wr_data = sg_wr_data[0];
  assign sg0_version = sg_version[0];
  assign sg_rtn_ok[0] = sg0_rtn_ok;
  assign sg_rtn_data[0] = sg0_rtn_data;

  assign sg1_wr_op = sg_wr_op[1];
  assign sg1_wr_ver = sg_wr_ver[1];
  assign sg1_wr_table = sg_wr_table[1];
  assign sg1_wr_index = sg_wr_index[1];
  assign sg1_wr_mask = sg_wr_mask[1];
  assign sg1_wr_data = sg_wr_data[1];
  assign sg1_version = sg_version[1];
  assign sg_rtn_ok[1] = sg1_rtn_ok;
  assign sg_rtn_data[1] = sg1_rtn_data;

  assign sg2_wr_op = sg_wr_op[2];
  assign sg2_wr_ver = sg_wr_ver[2];
  assign sg2_wr_table = sg_wr_table[2];
  assign sg2_wr_index = sg_wr_index[2];
  assign sg2_wr_mask = sg_wr_mask[2];
  assign sg2_wr_data = sg_wr_data[2];
  assign sg2_version = sg_version[2];
  assign sg_rtn_ok[2] = sg2_rtn_ok;
  assign sg_rtn_data[2] = sg2_rtn_data;

  assign sg3_wr_op = sg_wr_op[3];
  assign sg3_wr_ver = sg_wr_ver[3];
  assign sg3_wr_table = sg_wr_table[3];
  assign sg3_wr_index = sg_wr_index[3];
  assign sg3_wr_mask = sg_wr_mask[3];
  assign sg3_wr_data = sg_wr_data[3];
  assign sg3_version = sg_version[3];
  assign sg_rtn_ok[3] = sg3_rtn_ok;
  assign sg_rtn_data[3] = sg3_rtn_data;

  assign sg4_wr_op = sg_wr_op[4];
  assign sg4_wr_ver = sg_wr_ver[4];
  assign sg4_wr_table = sg_wr_table[4];
  assign sg4_wr_index = sg_wr_index[4];
  assign sg4_wr_mask = sg_wr_mask[4];
  assign sg4_wr_data = sg_wr_data[4];
  assign sg4_version = sg_version[4];
  assign sg_rtn_ok[4] = sg4_rtn_ok;
  assign sg_rtn_data[4] = sg4_rtn_data;

  assign sg5_wr_op = sg_wr_op[5];
  assign sg5_wr_ver = sg_wr_ver[5];
  assign sg5_wr_table = sg_wr_table[5];
  assign sg5_wr_index = sg_wr_index[5];
  assign sg5_wr_mask = sg_wr_mask[5];
  assign sg5_wr_data = sg_wr_data[5];
  assign sg5_version = sg_version[5];
  assign sg_rtn_ok[5] = sg5_rtn_ok;
  assign sg_rtn_data[5] = sg5_rtn_data;

  assign sg6_wr_op = sg_wr_op[6];
  assign sg6_wr_ver = sg_wr_ver[6];
  assign sg6_wr_table = sg_wr_table[6];
  assign sg6_wr_index = sg_wr_index[6];
  assign sg6_wr_mask = sg_wr_mask[6];
  assign sg6_wr_data = sg_wr_data[6];
  assign sg6_version = sg_version[6];
  assign sg_rtn_ok[6] = sg6_rtn_ok;
  assign sg_rtn_data[6] = sg6_rtn_data;

  assign sg7_wr_op = sg_wr_op[7];
  assign sg7_wr_ver = sg_wr_ver[7];
  assign sg7_wr_table = sg_wr_table[7];
  assign sg7_wr_index = sg_wr_index[7];
  assign sg7_wr_mask = sg_wr_mask[7];
  assign sg7_wr_data = sg_wr_data[7];
  assign sg7_version = sg_version[7];
  assign sg_rtn_ok[7] = sg7_rtn_ok;
  assign sg_rtn_data[7] = sg7_rtn_data;

  // Tie off the scan outputs
  assign scan_out = '0;

endmodule

// Configuration, status and counter registers
module tcu_regs
  import tcu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               early_rst_n,
  input  logic               axi_phase,

  // Access from the AXI4-Lite slave
  output logic               access_ready,
  input  logic               wr_valid,
  input  logic [11:2]        wr_addr,
  input  logic [31:0]        wr_data,
  input  logic [3:0]         wr_strb,
  output logic               wr_error,
  input  logic [11:2]        rd_addr,
  output logic [31:0]        rd_data,

  // Unit status
  input  logic               ingest_busy,
  input  logic               checker_busy,
  input  logic               seq_busy,
  input  logic               fatal,
  input  logic               version,
  input  logic               rollback_active,
  input  logic [10:0]        free_slots,

  // Unit events
  input  logic               committed_event,
  input  logic               rejected_event,
  input  logic               entries_event,
  input  logic               flip_event,
  input  logic               rollback_event,
  input  logic               error_valid,
  input  logic [TAG_W-1:0]   error_tag,
  input  logic [1:0]         error_cause,

  // Outcome window
  output logic               sw_fetch_valid,
  output logic [TAG_W-1:0]   sw_fetch_tag,
  input  logic               sw_done,
  input  logic [DESC_W-1:0]  sw_a_data,
  input  logic [DESC_W-1:0]  sw_b_data,

  // Configuration and status outputs
  output logic [3:0]         rtn_latency,
  output logic [15:0]        flip_gap,
  output logic               stat_irq,
  output logic               stat_busy
);

  // Word addresses
  localparam logic [11:2] ADDR_ID = 10'h000;
  localparam logic [11:2] ADDR_STATUS = 10'h001;
  localparam logic [11:2] ADDR_RTN_LATENCY = 10'h002;
  localparam logic [11:2] ADDR_FLIP_GAP = 10'h003;
  localparam logic [11:2] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [11:2] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [11:2] ADDR_COMMITTED = 10'h008;
  localparam logic [11:2] ADDR_REJECTED = 10'h009;
  localparam logic [11:2] ADDR_PROTOCOL_ERRORS = 10'h00A;
  localparam logic [11:2] ADDR_ENTRIES = 10'h00B;
  localparam logic [11:2] ADDR_FLIPS = 10'h00C;
  localparam logic [11:2] ADDR_ROLLBACKS = 10'h00D;
  localparam logic [11:2] ADDR_ERROR_LOG = 10'h010;
  localparam logic [11:2] ADDR_OUTCOME_SELECT = 10'h014;
  localparam logic [11:2] ADDR_OUTCOME_A = 10'h015;
  localparam logic [11:2] ADDR_OUTCOME_B = 10'h016;

  localparam logic [31:0] ID_VALUE = 32'h5443_5501;
  localparam int COUNTERS = 6;

  logic                    apply;
  logic [31:0]             strobe_mask;
  logic [31:0]             written;
  logic                    any_busy;
  logic                    latency_bad;
  logic [3:0]              rtn_latency_q;
  logic [15:0]             flip_gap_q;
  logic                    fatal_q;
  logic                    rejected_irq_q;
  logic                    protocol_irq_q;
  logic [2:1]              irq_enable_q;
  logic                    clear_rejected;
  logic                    clear_protocol;
  logic                    stat_irq_q;
  logic                    stat_busy_q;
  logic [COUNTERS-1:0]     count_event;
  logic [COUNTERS-1:0]     count_clear;
  logic [COUNTERS-1:0][31:0] count_q;
  logic                    error_log_valid_q;
  logic [1:0]              error_log_cause_q;
  logic [TAG_W-1:0]        error_log_tag_q;
  logic                    select_write;
  logic [TAG_W-1:0]        select_q;
  logic                    request_q;
  logic                    outstanding_q;
  logic                    issue;
  logic                    fetch_valid_q;
  logic [TAG_W-1:0]        fetch_tag_q;
  logic                    fetched_q;
  logic [DESC_W-1:0]       outcome_a_q;
  logic [DESC_W-1:0]       outcome_b_q;
  logic [10:0]             free_slots_q;

  // Accept transfers only while out of reset and not about to enter it
  assign access_ready = early_rst_n && rst_n;

  // Apply a write in the core cycle that ends with its clk_axi edge
  assign apply = wr_valid && axi_phase;

  assign strobe_mask = {{8{wr_strb[3]}}, {8{wr_strb[2]}}, {8{wr_strb[1]}}, {8{wr_strb[0]}}};
  assign written = wr_data & strobe_mask;

  // Refuse a latency change while busy or out of range
  // Busy is taken from STATUS, one core cycle old, to keep the unit's busy
  // terms off this path. No op can reach the trunk within a cycle of the first
  // record, so a change in that cycle still lands before any response is due.
  assign any_busy = ingest_busy || checker_busy || seq_busy;
  assign latency_bad = stat_busy_q || (written < 32'(RTN_LATENCY_MIN)) || (written > 32'(RTN_LATENCY_MAX));
  assign wr_error = wr_valid && (!rst_n || ((wr_addr == ADDR_RTN_LATENCY) && latency_bad));

  // Configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtn_latency_q <= RTN_LATENCY_RESET;
      flip_gap_q <= '0;
      irq_enable_q <= '0;
    end else if (apply) begin
      if ((wr_addr == ADDR_RTN_LATENCY) && !latency_bad) begin
        rtn_latency_q <= written[3:0];
      end
      if ((wr_addr == ADDR_FLIP_GAP) && wr_strb[0]) begin
        flip_gap_q[7:0] <= wr_data[7:0];
      end
      if ((wr_addr == ADDR_FLIP_GAP) && wr_strb[1]) begin
        flip_gap_q[15:8] <= wr_data[15:8];
      end
      if ((wr_addr == ADDR_IRQ_ENABLE) && wr_strb[0]) begin
        irq_enable_q <= wr_data[2:1];
      end
    end
  end

  // Interrupt status
  // An event in the same cycle as a clearing write leaves its bit set.
  assign clear_rejected = apply && (wr_addr == ADDR_IRQ_STATUS) && wr_strb[0] && wr_data[1];
  assign clear_protocol = apply && (wr_addr == ADDR_IRQ_STATUS) && wr_strb[0] && wr_data[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fatal_q <= 1'b0;
      rejected_irq_q <= 1'b0;
      protocol_irq_q <= 1'b0;
      stat_irq_q <= 1'b0;
      stat_busy_q <= 1'b0;
    end else begin
      fatal_q <= fatal_q || fatal;
      rejected_irq_q <= rejected_event || (rejected_irq_q && !clear_rejected);
      protocol_irq_q <= error_valid || (protocol_irq_q && !clear_protocol);
      stat_irq_q <= fatal_q || (rejected_irq_q && irq_enable_q[1]) || (protocol_irq_q && irq_enable_q[2]);
      stat_busy_q <= any_busy;
    end
  end

  // Event counters
  // A clearing write wins over an event in the same core cycle.
  assign count_event = {rollback_event, flip_event, entries_event, error_valid, rejected_event, committed_event};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign count_clear[i] = apply && (wr_addr == ADDR_COMMITTED + 10'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[i] <= '0;
      end else if (count_clear[i]) begin
        count_q[i] <= '0;
      end else if (count_event[i]) begin
        count_q[i] <= count_q[i] + 32'd1;
      end
    end
  end

  // Keep the last protocol error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_log_valid_q <= 1'b0;
      error_log_cause_q <= '0;
      error_log_tag_q <= '0;
    end else if (error_valid) begin
      error_log_valid_q <= 1'b1;
      error_log_cause_q <= error_cause;
      error_log_tag_q <= error_tag;
    end
  end

  // Fetch descriptors for the outcome window
  // A write to OUTCOME_SELECT while a fetch is outstanding queues a new fetch, and
  // the answer to the older one is dropped.
  assign select_write = apply && (wr_addr == ADDR_OUTCOME_SELECT);
  assign issue = request_q && !outstanding_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
      request_q <= 1'b0;
      outstanding_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      fetched_q <= 1'b0;
    end else begin
      if (select_write && wr_strb[0]) begin
        select_q <= wr_data[TAG_W-1:0];
      end
      request_q <= select_write || (request_q && !issue);
      outstanding_q <= issue || (outstanding_q && !sw_done);
      fetch_valid_q <= issue;
      if (select_write) begin
        fetched_q <= 1'b0;
      end else if (sw_done && outstanding_q && !request_q) begin
        fetched_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_tag_q <= select_q;
    end
    if (sw_done) begin
      outcome_a_q <= sw_a_data;
      outcome_b_q <= sw_b_data;
    end
  end

  // Copy the free slot count beside the read multiplexer. The count comes from the slot
  // allocator across the core, and without the copy that wire and the multiplexer share the
  // one core cycle from a clk edge to the clk_axi edge after it. The copy reloads in every
  // cycle and needs no reset.
  always_ff @(posedge clk) begin
    free_slots_q <= free_slots;
  end

  // Read multiplexer
  always_comb begin
    rd_data = '0;
    case (rd_addr)
      ADDR_ID: rd_data = ID_VALUE;
      ADDR_STATUS: rd_data = {5'd0, free_slots_q, 12'd0, rollback_active, version, fatal_q, stat_busy_q};
      ADDR_RTN_LATENCY: rd_data = {28'd0, rtn_latency_q};
      ADDR_FLIP_GAP: rd_data = {16'd0, flip_gap_q};
      ADDR_IRQ_STATUS: rd_data = {29'd0, protocol_irq_q, rejected_irq_q, fatal_q};
      ADDR_IRQ_ENABLE: rd_data = {29'd0, irq_enable_q, 1'b0};
      ADDR_COMMITTED: rd_data = count_q[0];
      ADDR_REJECTED: rd_data = count_q[1];
      ADDR_PROTOCOL_ERRORS: rd_data = count_q[2];
      ADDR_ENTRIES: rd_data = count_q[3];
      ADDR_FLIPS: rd_data = count_q[4];
      ADDR_ROLLBACKS: rd_data = count_q[5];
      ADDR_ERROR_LOG: rd_data = {error_log_valid_q, 21'd0, error_log_cause_q, 2'd0, error_log_tag_q};
      ADDR_OUTCOME_SELECT: rd_data = {26'd0, select_q};
      ADDR_OUTCOME_A: rd_data = {fetched_q, 3'd0, fetched_q ? outcome_a_q : '0};
      ADDR_OUTCOME_B: rd_data = {fetched_q, 3'd0, fetched_q ? outcome_b_q : '0};
      default: rd_data = '0;
    endcase
  end

  assign rtn_latency = rtn_latency_q;
  assign flip_gap = flip_gap_q;
  assign sw_fetch_valid = fetch_valid_q;
  assign sw_fetch_tag = fetch_tag_q;
  assign stat_irq = stat_irq_q;
  assign stat_busy = stat_busy_q;

endmodule

// Ivinghoe-TCU top-level testbench

`timescale 1ns / 1ps

`define TCU_TB_GROUP(g) \
  .sg``g``_wr_op(wr_op[g]), \
  .sg``g``_wr_ver(wr_ver[g]), \
  .sg``g``_wr_table(wr_table[g]), \
  .sg``g``_wr_index(wr_index[g]), \
  .sg``g``_wr_mask(wr_mask[g]), \
  .sg``g``_wr_data(wr_data[g]), \
  .sg``g``_rtn_ok(rtn_ok[g]), \
  .sg``g``_rtn_data(rtn_data[g]), \
  .sg``g``_version(version[g])

module tcu_tb;
  import tcu_tb_pkg::*;

  localparam int STALL_LIMIT = 5000;
  // Operations already on the trunk when the rejected RESTORE's answer reaches the tracker may still appear:
  // 3 cycles back to the tracker, 1 to register the halt and 4 out to the ports
  localparam int FATAL_DRAIN = 8;
  // Release counts, from the first edge that samples the reset high to the edge of the first transfer
  localparam int RECORD_RELEASE_CYCLES = 4;
  // From the release of rst_n to the first AXI4-Lite address, which is the third clk_axi edge after it
  localparam int AXI_RELEASE_CYCLES = 6;
  localparam int AXI_RELEASE_EDGES = 3;
  // From the release of s_axi_aresetn, in clk_axi cycles
  localparam int AXI_RESET_RELEASE_CYCLES = 2;
  localparam logic [255:0] POISON = {84'd0, 1'b1, 6'd63, 3'd0, 3'd7, 15'h7EFF, 16'hFFFF,
                                     128'hDEAD_BEEF_0BAD_F00D_DEAD_BEEF_0BAD_F00D};

  typedef struct {
    int entry_cycle;
    int entry_flips;
    int latency;
    int next_group;
    logic [20:0] keys [8];
    logic [127:0] values [8];
  } packet_t;

  // Ports
  logic clk;
  logic rst_n;
  logic s_axi_aresetn;
  logic upd_valid;
  logic upd_ready;
  logic [255:0] upd_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic stat_irq;
  logic stat_busy;
  logic axi_phase;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [7:0][1:0] wr_op;
  logic [7:0] wr_ver;
  logic [7:0][2:0] wr_table;
  logic [7:0][14:0] wr_index;
  logic [7:0][15:0] wr_mask;
  logic [7:0][127:0] wr_data;
  logic [7:0] rtn_ok;
  logic [7:0][127:0] rtn_data;
  logic [7:0] version;

  tcu dut (
    .*,
    `TCU_TB_GROUP(0),
    `TCU_TB_GROUP(1),
    `TCU_TB_GROUP(2),
    `TCU_TB_GROUP(3),
    `TCU_TB_GROUP(4),
    `TCU_TB_GROUP(5),
    `TCU_TB_GROUP(6),
    `TCU_TB_GROUP(7)
  );

  tcu_stage_groups u_stage (
    .rtn_ok(rtn_ok),
    .rtn_data(rtn_data)
  );

  tcu_axi_master u_axi (
    .aresetn(s_axi_aresetn),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr(s_axi_awaddr),
    .awprot(s_axi_awprot),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr(s_axi_araddr),
    .arprot(s_axi_arprot),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp)
  );

  tcu_scoreboard u_score ();

  // Bench state
  real period_ns;
  int cycle;
  bit reset_active;
  bit reset_request;
  bit reset_counts;
  int reset_age;
  int reset_length;
  // Edges counted from E, the first that samples rst_n low. step_stream drives the inputs of edge
  // E+reset_age, and check_ports sees the outputs of that edge at the same reset_age one cycle later.
  int ready_edge;
  int busy_edge;
  int irq_edge;
  int op_edge [8];
  int version_edge [8];
  int taken_edges[$];
  int release_cycle;
  bit first_after_release;
  bit phase_defined;
  bit phase_before;
  int release_edges;
  int offer_cycle;
  int axi_edges;
  int axi_release_edge;
  int axi_address_edge;
  bit current_version;
  int flips;
  int flip_cycles[$];
  int last_flip_cycle;
  int flips_cleared;
  int flip_gap;
  int latency;
  bit fatal_seen;
  int fatal_cycle;
  int fatal_flips;
  int writer_passed;
  bit stall_watched [int];
  int watched_stalls;
  int stream_queue[$];
  int after_reset[$];
  int current_record;
  int gap_left;
  int accepted;
  int last_progress;
  int last_activity;
  string waiting_for;
  logic [31:0] noise;
  logic [20:0] last_key [8];
  bit port_busy [int];
  packet_t packets[$];
  int packets_checked;
  bit finished;
  bit trace;
  bit clock_rose;

  event cycle_done;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    upd_valid = 1'b0;
    upd_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    bench_cycle = 0;
    reset_active = 1'b1;
    reset_request = 1'b0;
    reset_counts = 1'b0;
    reset_age = 0;
    reset_length = 16;
    ready_edge = -1;
    busy_edge = -1;
    irq_edge = -1;
    for (int g = 0; g < 8; g++) begin
      op_edge[g] = -1;
      version_edge[g] = -1;
    end
    release_cycle = 0;
    first_after_release = 1'b0;
    phase_defined = 1'b0;
    phase_before = 1'b0;
    release_edges = 0;
    offer_cycle = 0;
    axi_edges = 0;
    axi_release_edge = 0;
    axi_address_edge = 0;
    current_version = 1'b0;
    flips = 0;
    last_flip_cycle = 0;
    flips_cleared = 0;
    flip_gap = 0;
    latency = 4;
    fatal_seen = 1'b0;
    fatal_cycle = 0;
    fatal_flips = 0;
    writer_passed = 0;
    watched_stalls = 0;
    current_record = NONE;
    gap_left = 0;
    accepted = 0;
    last_progress = 0;
    last_activity = 0;
    waiting_for = "reset";
    noise = 32'h0BAD_5EED;
    packets_checked = 0;
    finished = 1'b0;
    trace = $test$plusargs("trace");
    for (int g = 0; g < 8; g++) begin
      last_key[g] = {g[2:0], 18'd0};
    end
  end

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  function automatic int flips_between(int from, int to);
    int count;
    count = 0;
    foreach (flip_cycles[i]) begin
      if (flip_cycles[i] >= from && flip_cycles[i] <= to) begin
        count++;
      end
    end
    return count;
  endfunction

  // Version change seen on the ports
  function automatic void take_flip(bit to_version);
    if (trace) begin
      $display("cycle %0d: version %0d", cycle, to_version);
    end
    // A flip decided before the halt may still reach the ports up to FATAL_DRAIN cycles after the answer
    if (fatal_seen) begin
      if (cycle > fatal_cycle + FATAL_DRAIN) begin
        bench_fail($sformatf("version changed %0d cycles after the stage rejected a RESTORE", cycle - fatal_cycle));
      end
      fatal_flips++;
      $display("cycle %0d: version change %0d cycles after the rejected RESTORE's answer", cycle,
               cycle - fatal_cycle);
    end
    if (flips > 0 && cycle - last_flip_cycle < flip_gap) begin
      bench_fail($sformatf("version changed %0d cycles after the previous change, FLIP_GAP is %0d",
                           cycle - last_flip_cycle, flip_gap));
    end
    u_stage.flip(to_version);
    flips++;
    flip_cycles.push_back(cycle);
    last_flip_cycle = cycle;
    u_score.note_flip(cycle, to_version, flips);
    for (int i = 0; i < u_score.compare_count(); i++) begin
      logic [20:0] key;
      key = u_score.compare_key(i);
      if (u_stage.visible_value(key) != u_score.expected_value(key)) begin
        bench_fail($sformatf("after version change %0d entry %h is visible as %h, the exposed transactions give %h",
                             flips, key, u_stage.visible_value(key), u_score.expected_value(key)));
      end
      last_key[key[20:18]] = key;
    end
    current_version = to_version;
  endfunction

  // Start the reset edges at assertion
  function automatic void start_reset_edges();
    ready_edge = upd_ready ? 0 : -1;
    busy_edge = stat_busy ? 0 : -1;
    irq_edge = stat_irq ? 0 : -1;
    for (int g = 0; g < 8; g++) begin
      op_edge[g] = wr_op[g] != OP_IDLE ? 0 : -1;
      version_edge[g] = version[g] ? 0 : -1;
    end
    taken_edges.delete();
  endfunction

  // Move the reset edge past every edge that leaves an output off its reset value
  function automatic void measure_reset_edges();
    if (upd_ready) begin
      ready_edge = reset_age + 1;
    end
    if (stat_busy) begin
      busy_edge = reset_age + 1;
    end
    if (stat_irq) begin
      irq_edge = reset_age + 1;
    end
    for (int g = 0; g < 8; g++) begin
      if (wr_op[g] != OP_IDLE) begin
        op_edge[g] = reset_age + 1;
      end
      if (version[g]) begin
        version_edge[g] = reset_age + 1;
      end
    end
  endfunction

  function automatic string edge_text(int offset);
    return offset < 0 ? "-" : $sformatf("E+%0d", offset);
  endfunction

  function automatic string group_edges_text(int offsets [8]);
    string text;
    text = edge_text(offsets[0]);
    for (int g = 1; g < 8; g++) begin
      text = {text, " ", edge_text(offsets[g])};
    end
    return text;
  endfunction

  // Report the reset edges
  // A dash marks an output that already held its reset value before E.
  function automatic void report_reset_edges();
    string taken;
    taken = taken_edges.size() == 0 ? " none" : "";
    foreach (taken_edges[i]) begin
      taken = {taken, " ", edge_text(taken_edges[i])};
    end
    $display("cycle %0d: reset values reached at edge: upd_ready %s, stat_busy %s, stat_irq %s", cycle,
             edge_text(ready_edge), edge_text(busy_edge), edge_text(irq_edge));
    $display("cycle %0d: reset values reached at edge, groups 0 to 7: sg_wr_op %s, sg_version %s", cycle,
             group_edges_text(op_edge), group_edges_text(version_edge));
    $display("cycle %0d: record held across rst_n accepted at edges%s, dropped by the reset", cycle, taken);
  endfunction

  // Per-cycle port checks and the stage groups' side of each operation
  function automatic void check_ports();
    int active;
    int group;
    bit changed;
    bit ok;
    logic [127:0] base;
    logic [20:0] key;
    active = 0;
    group = 0;
    for (int g = 0; g < 8; g++) begin
      if (wr_op[g] != OP_IDLE) begin
        active++;
        group = g;
      end
    end
    if (reset_active) begin
      measure_reset_edges();

      // Every unit's reset acts at edge E+3. Operations and a version change already on the trunk still reach
      // the ports before it, and the stage groups drop them. upd_ready is checked where the stream offers
      // its record.
      if (reset_age >= 3) begin
        if (active != 0) begin
          bench_fail("operation on a port while rst_n is asserted");
        end
        if (version != 8'h00) begin
          bench_fail("version outputs not 0 while rst_n is asserted");
        end
        if (stat_irq) begin
          bench_fail("stat_irq high while rst_n is asserted");
        end
        if (stat_busy) begin
          bench_fail("stat_busy high while rst_n is asserted");
        end
      end
      current_version = version[0];
      return;
    end
    if (active > 1) begin
      bench_fail($sformatf("%0d ports carry an operation in the same cycle", active));
    end
    for (int g = 0; g < 8; g++) begin
      if (wr_op[g] == 2'd3) begin
        bench_fail($sformatf("op code 3 on group %0d", g));
      end
      if (version[g] != version[0]) begin
        bench_fail($sformatf("version outputs differ between ports: %b", version));
      end
    end
    changed = 1'b0;
    if (version[0] != current_version) begin
      take_flip(version[0]);
      changed = 1'b1;
      last_progress = cycle;
      last_activity = cycle;
    end
    if (active == 1) begin
      port_busy[cycle] = 1'b1;
      last_progress = cycle;
      last_activity = cycle;
      if (fatal_seen && cycle > fatal_cycle + FATAL_DRAIN) begin
        bench_fail($sformatf("operation on group %0d after the unit halted on a rejected RESTORE", group));
      end
      if (changed && wr_ver[group] == current_version) begin
        bench_fail($sformatf("operation with ver %0d in the cycle the version turned %0d", wr_ver[group],
                             current_version));
      end
      key = {group[2:0], wr_table[group], wr_index[group]};
      u_stage.operate(group, wr_op[group], key, wr_ver[group], wr_mask[group], wr_data[group], cycle, ok, base);
      if (trace) begin
        $display("cycle %0d: %s group %0d entry %h ver %0d mask %h data %h -> ok %0d base %h", cycle,
                 wr_op[group] == OP_WRITE ? "WRITE" : "RESTORE", group, key, wr_ver[group], wr_mask[group],
                 wr_data[group], ok, base);
      end
      if (wr_op[group] == OP_WRITE) begin
        u_score.note_write(cycle, group, key, wr_mask[group], wr_data[group], wr_ver[group], ok, base);
      end else if (wr_op[group] == OP_RESTORE) begin
        u_score.note_restore(cycle, group, key, wr_mask[group], wr_data[group], wr_ver[group]);
        if (!ok && !fatal_seen) begin
          fatal_seen = 1'b1;
          fatal_cycle = cycle + latency;
          $display("cycle %0d: stage rejects the RESTORE on group %0d; the unit must halt", cycle, group);
        end
      end
    end
    u_score.end_cycle(cycle);
  endfunction

  // Core reset sequence: pending sets are emptied at assertion, records wait for release
  function automatic void step_reset();
    if (reset_request) begin
      reset_request = 1'b0;
      reset_active = 1'b1;
      reset_age = 0;
      rst_n = 1'b0;
      u_stage.reset();
      if (reset_counts) begin
        u_score.note_reset();
      end
      packets.delete();
      fatal_seen = 1'b0;
      current_record = NONE;
      start_reset_edges();
      $display("cycle %0d: rst_n asserted for %0d cycles", cycle, reset_length);
    end else if (reset_active) begin
      reset_age++;
      if (reset_age >= reset_length) begin
        if (reset_counts) begin
          report_reset_edges();
        end
        rst_n = 1'b1;
        reset_active = 1'b0;
        release_cycle = cycle;
        first_after_release = 1'b1;
        flips = 0;
        flip_cycles.delete();
        flips_cleared = cycle;
        flip_gap = 0;
        latency = 4;
        u_stage.set_latency(4);
        current_version = 1'b0;
        stream_queue = after_reset;
        after_reset.delete();
        last_progress = cycle;
      end
    end
  endfunction

  // Check axi_phase against clk divided by two
  // The phase is defined only from the first release of rst_n. A release may stretch one clk_axi period, but
  // the third edge after it must end the sixth clk cycle, and the phase alternates from there on.
  function automatic void check_axi_phase();
    bit phase;
    bit settling;
    int age;
    phase = axi_phase === 1'b1;
    age = cycle - release_cycle;
    settling = !reset_active && age >= 1 && age <= AXI_RELEASE_CYCLES;
    if (phase_defined && phase && phase_before) begin
      bench_fail($sformatf("axi_phase high in two consecutive cycles, at clk cycle %0d after rst_n release, %s", age,
                           "so clk_axi is not clk divided by two"));
    end
    if (phase_defined && !phase && !phase_before && !settling) begin
      bench_fail($sformatf("axi_phase low in two consecutive cycles, at clk cycle %0d after rst_n release, %s", age,
                           "so clk_axi is not clk divided by two"));
    end
    phase_before = phase;

    // Count the edges after each release
    if (!reset_active && age == 0) begin
      phase_defined = 1'b1;
      release_edges = 0;
    end
    if (settling && phase) begin
      release_edges++;
    end
    if (settling && age == AXI_RELEASE_CYCLES) begin
      if (!phase || release_edges != AXI_RELEASE_EDGES) begin
        bench_fail($sformatf("%0d clk_axi edges in the %0d cycles after rst_n release, axi_phase %0d in the last; %s",
                             release_edges, age, phase, "the third edge must end the sixth cycle"));
      end
      if (reset_counts) begin
        $display("cycle %0d: third clk_axi edge %0d clk cycles after rst_n release", cycle, age);
      end
    end
  endfunction

  // Update stream: records in order with their gaps; poison held through reset
  function automatic void step_stream();
    record_t record;
    logic [31:0] word;
    word = next_noise();
    upd_valid = 1'b0;
    upd_data = {8{word}};

    // Offer poison from the cycle rst_n falls
    // Ingest's own reset clears its input buffer at edge E+3, so a record accepted at E or E+1 is dropped,
    // and any write of it on a port would match no record. upd_ready falls with the first retimed reset
    // stage and must be low from E+2.
    if (reset_active) begin
      upd_valid = 1'b1;
      upd_data = POISON;
      if (upd_ready) begin
        taken_edges.push_back(reset_age);
        if (reset_age >= 2) begin
          bench_fail($sformatf("record accepted at edge E+%0d while rst_n is asserted", reset_age));
        end
      end
      return;
    end
    if (current_record == NONE && stream_queue.size() > 0) begin
      current_record = stream_queue.pop_front();
      record = u_score.record_at(current_record);
      gap_left = first_after_release ? 0 : int'(record.gap);
      offer_cycle = cycle + gap_left;
    end
    if (current_record == NONE) begin
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    record = u_score.record_at(current_record);
    upd_valid = 1'b1;
    upd_data = record.upd_data;
    if (!upd_ready && stall_watched.exists(current_record)) begin
      watched_stalls++;
    end
    if (upd_ready) begin
      if (trace) begin
        $display("cycle %0d: record %0d accepted", cycle, current_record);
      end
      accepted++;
      u_score.note_accept(current_record, flips, cycle);
      last_progress = cycle;
      // Records are offered from the release only after a reset in a run, not at power-on. The count holds
      // only for upd_valid high from the release.
      if (first_after_release && reset_counts && offer_cycle == release_cycle) begin
        $display("cycle %0d: first record accepted %0d clk cycles after rst_n release", cycle, cycle - release_cycle);
        if (cycle - release_cycle != RECORD_RELEASE_CYCLES) begin
          bench_fail($sformatf("first record accepted %0d clk cycles after rst_n release, the interface specifies %0d",
                               cycle - release_cycle, RECORD_RELEASE_CYCLES));
        end
      end
      first_after_release = 1'b0;
      current_record = NONE;
    end
  endfunction

  // Packets carry the version in force at entry and look up one entry per group on their way
  function automatic void step_packets();
    packet_t packet;
    if (reset_active) begin
      return;
    end
    if (flip_gap > 0) begin
      packet.entry_cycle = cycle;
      packet.entry_flips = u_stage.flips;
      packet.latency = flip_gap;
      packet.next_group = 0;
      for (int g = 0; g < 8; g++) begin
        packet.keys[g] = last_key[g];
        packet.values[g] = u_score.expected_value(last_key[g]);
      end
      packets.push_back(packet);
    end
    foreach (packets[i]) begin
      while (packets[i].next_group < 8
             && cycle >= packets[i].entry_cycle + ((packets[i].next_group + 1) * packets[i].latency) / 8 - 1) begin
        logic [127:0] value;
        int g;
        g = packets[i].next_group;
        if (!u_stage.packet_read(packets[i].keys[g], packets[i].entry_flips, value)) begin
          bench_fail($sformatf("packet that entered at cycle %0d finds no image of its version in group %0d",
                               packets[i].entry_cycle, g));
        end
        if (value != packets[i].values[g]) begin
          bench_fail($sformatf("packet that entered at cycle %0d reads %h from entry %h, its version holds %h",
                               packets[i].entry_cycle, value, packets[i].keys[g], packets[i].values[g]));
        end
        packets[i].next_group++;
        packets_checked++;
      end
    end
    while (packets.size() > 0 && packets[0].next_group == 8) begin
      void'(packets.pop_front());
    end
  endfunction

  // Step on falling edges from the first rising one
  // Random initial values can start the clock high, so that it falls at time 0 before the design has seen an
  // edge. The bench would then count one reset edge more than the design and misjudge the edges after E.
  always @(posedge clk) begin
    clock_rose = 1'b1;
  end

  always @(negedge clk iff clock_rose) begin
    int group;
    cycle++;
    bench_cycle = cycle;
    check_ports();
    if (u_stage.drive(cycle, group)) begin
      u_score.note_response(cycle);
    end
    step_reset();
    check_axi_phase();
    step_stream();
    if (axi_phase === 1'b1) begin
      axi_edges++;
      u_axi.step(cycle);
      if (u_axi.error != "") begin
        bench_fail(u_axi.error);
      end

      // Number the clk_axi edges of the last release and address handshake
      if (u_axi.release_cycle == cycle) begin
        axi_release_edge = axi_edges;
      end
      if (u_axi.address_cycle == cycle) begin
        axi_address_edge = axi_edges;
      end
    end
    step_packets();
    if (u_score.cycle_limit > 0 && cycle > u_score.cycle_limit) begin
      bench_fail($sformatf("watchdog: cycle limit %0d reached while waiting for %s", u_score.cycle_limit,
                           waiting_for));
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      bench_fail($sformatf("watchdog: no progress for %0d cycles while waiting for %s", STALL_LIMIT, waiting_for));
    end
    ->cycle_done;
  end

  // Register access through the master
  task automatic wait_axi(string what);
    int start;
    start = cycle;
    while (!u_axi.done) begin
      @(cycle_done);
      if (cycle - start > 600) begin
        bench_fail($sformatf("AXI4-Lite %s not completed in 600 cycles", what));
      end
    end
    last_progress = cycle;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    u_axi.start_write(address, data);
    wait_axi($sformatf("write to %h", address));
    response = u_axi.response;
    if (response == RESP_OKAY && address == REG_RTN_LATENCY) begin
      latency = data;
      u_stage.set_latency(data);
    end
    if (response == RESP_OKAY && address == REG_FLIP_GAP) begin
      // Packets in flight were sized for the old interval
      flip_gap = data[15:0];
      packets.delete();
    end
    if (address == REG_FLIPS) begin
      flips_cleared = u_axi.address_cycle > u_axi.data_cycle ? u_axi.address_cycle : u_axi.data_cycle;
    end
    if (response == RESP_OKAY) begin
      u_score.clear_counter(address);
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output int accept_cycle);
    u_axi.start_read(address);
    wait_axi($sformatf("read of %h", address));
    if (u_axi.response != RESP_OKAY) begin
      bench_fail($sformatf("read of %h answered with response %0d", address, u_axi.response));
    end
    data = u_axi.read_data;
    accept_cycle = u_axi.address_cycle;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(cycle_done);
    end
  endtask

  task automatic wait_idle();
    int start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 24) begin
      @(cycle_done);
      if (stream_queue.size() == 0 && current_record == NONE && !stat_busy && u_score.pending_responses() == 0
          && last_activity < cycle) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycle - start > 40000) begin
        bench_fail("unit did not become idle within 40000 cycles");
      end
    end
    if (u_stage.pending_count() != 0) begin
      bench_fail($sformatf("unit idle with %0d entries left in the stage groups' pending sets",
                           u_stage.pending_count()));
    end
    u_score.check_idle();
  endtask

  task automatic check_outcome(logic [255:0] command);
    logic [31:0] a;
    logic [31:0] b;
    logic [1:0] response;
    int accept;
    int tag;
    int t;
    transaction_t transaction;
    tag = command[63:32];
    t = command[223:192];

    // Start a fetch of another tag first, which the second write must override
    if (command[230:224] != 0) begin
      axi_write(REG_OUTCOME_SELECT, command[230:224] - 1, response);
      if (response != RESP_OKAY) begin
        bench_fail($sformatf("OUTCOME_SELECT write answered with response %0d", response));
      end
      wait_cycles(command[255:232]);
    end
    axi_write(REG_OUTCOME_SELECT, tag, response);
    if (response != RESP_OKAY) begin
      bench_fail($sformatf("OUTCOME_SELECT write answered with response %0d", response));
    end

    // Poll until fetched; both halves are loaded in one cycle, so B is fetched once A is
    a = '0;
    for (int i = 0; i < 400 && !a[31]; i++) begin
      axi_read(REG_OUTCOME_A, a, accept);
      if (!a[31] && a[27:0] != '0) begin
        bench_fail($sformatf("tag %0d: OUTCOME_A %h carries data while not fetched", tag, a));
      end
    end
    if (!a[31]) begin
      bench_fail($sformatf("descriptors of tag %0d never fetched", tag));
    end
    axi_read(REG_OUTCOME_B, b, accept);
    if (!b[31]) begin
      bench_fail($sformatf("tag %0d: OUTCOME_A shows fetched and OUTCOME_B %h does not", tag, b));
    end
    if (((a ^ command[95:64]) & command[127:96]) != '0) begin
      bench_fail($sformatf("tag %0d: OUTCOME_A %h, expected %h under mask %h", tag, a, command[95:64],
                           command[127:96]));
    end
    if (((b ^ command[159:128]) & command[191:160]) != '0) begin
      bench_fail($sformatf("tag %0d: OUTCOME_B %h, expected %h under mask %h", tag, b, command[159:128],
                           command[191:160]));
    end
    transaction = u_score.transaction_at(t);
    if (transaction.outcome == DISCARDED && (a[7:0] & ~transaction.group_mask) != '0) begin
      bench_fail($sformatf("tag %0d: group mask %h of a discarded transaction names groups it never staged", tag,
                           a[7:0]));
    end
    u_score.check_batch(t, tag, b[20:0], flips);
  endtask

  // Counters at a settled point: the model's figures, and ENTRIES and ROLLBACKS as seen at the ports
  task automatic check_counters(logic [255:0] command);
    logic [31:0] value;
    int accept;
    int expected;
    bit exact;
    axi_read(REG_COMMITTED, value, accept);
    expected = int'(command[63:32]) + u_score.committed_unsettled;
    if (int'(value) != expected) begin
      bench_fail($sformatf("COMMITTED reads %0d, expected %0d", value, expected));
    end
    axi_read(REG_REJECTED, value, accept);
    if (value != command[95:64]) begin
      bench_fail($sformatf("REJECTED reads %0d, expected %0d", value, command[95:64]));
    end
    axi_read(REG_PROTOCOL_ERRORS, value, accept);
    if (value != command[127:96]) begin
      bench_fail($sformatf("PROTOCOL_ERRORS reads %0d, expected %0d", value, command[127:96]));
    end

    axi_read(REG_ENTRIES, value, accept);
    if (int'(value) != u_score.entries_answered) begin
      bench_fail($sformatf("ENTRIES reads %0d, the ports show %0d WRITE responses with ok = 1", value,
                           u_score.entries_answered));
    end
    exact = (command[223:192] & ENTRIES_EXACT) != 0;
    if (exact ? value != command[159:128] : value < command[159:128]) begin
      bench_fail($sformatf("ENTRIES reads %0d, the reference model gives %s%0d", value, exact ? "" : "at least ",
                           command[159:128]));
    end

    axi_read(REG_ROLLBACKS, value, accept);
    if (int'(value) != u_score.rollbacks) begin
      bench_fail($sformatf("ROLLBACKS reads %0d, the ports show %0d rollbacks started", value, u_score.rollbacks));
    end
    exact = (command[223:192] & ROLLBACKS_EXACT) != 0;
    if (exact ? value != command[191:160] : value < command[191:160]) begin
      bench_fail($sformatf("ROLLBACKS reads %0d, the reference model gives %s%0d", value, exact ? "" : "at least ",
                           command[191:160]));
    end
  endtask

  task automatic check_flips();
    logic [31:0] value;
    int accept;
    int lower;
    int upper;
    axi_read(REG_FLIPS, value, accept);
    lower = flips_between(flips_cleared + 8, accept - 1);
    upper = flips_between(flips_cleared - 7, accept + 7);
    if (int'(value) < lower || int'(value) > upper) begin
      bench_fail($sformatf("FLIPS reads %0d, the ports show %0d to %0d version changes since it was cleared",
                           value, lower, upper));
    end
  endtask

  task automatic read_race(int reads, int committed_max);
    logic [31:0] value;
    int accept;
    int previous [3];
    int maximum;
    logic [11:0] address;
    previous = '{0, 0, 0};
    for (int i = 0; i < reads; i++) begin
      address = i % 3 == 0 ? REG_FLIPS : (i % 3 == 1 ? REG_COMMITTED : REG_ENTRIES);
      if (address == REG_FLIPS) begin
        check_flips();
      end else begin
        axi_read(address, value, accept);
        maximum = address == REG_COMMITTED ? committed_max : u_score.entries_until(accept);
        if (int'(value) < previous[i % 3] || int'(value) > maximum) begin
          bench_fail($sformatf("counter %h reads %0d, after %0d and at most %0d", address, value, previous[i % 3],
                               maximum));
        end
        previous[i % 3] = value;
      end
    end
  endtask

  // Ports idle while a transaction that depends on no other was ready, after a writer whose header writes wait
  // The writer's tail headers share one bank, and a follower's own header write can queue behind them for
  // a cycle beyond the lag, so one idle cycle is allowed.
  task automatic check_gap(int writer, int first, int count, int lag);
    int writer_first;
    int passed;
    writer_first = u_score.first_write_at(writer);
    passed = 0;
    for (int t = first; t < first + count; t++) begin
      transaction_t transaction;
      int ready;
      int first_write;
      int idle;
      transaction = u_score.transaction_at(t);
      ready = u_score.accepted_at(int'(transaction.first) + int'(transaction.count) - 1) + lag;
      first_write = u_score.first_write_at(t);
      idle = 0;
      for (int c = ready; c < first_write; c++) begin
        if (!port_busy.exists(c)) begin
          idle++;
        end
      end
      if (first_write != 0 && first_write < writer_first) begin
        passed++;
      end
      $display("cycle %0d: transaction %0d ready by cycle %0d, first write at %0d, %0d idle port cycles before it",
               cycle, t, ready, first_write, idle);
      if (first_write == 0) begin
        bench_fail($sformatf("transaction %0d was never seen on the ports", t));
      end
      if (idle > 1) begin
        bench_fail($sformatf("ports idle for %0d cycles while transaction %0d, which depends on no other, was ready",
                             idle, t));
      end
    end
    writer_passed += passed;
    $display("cycle %0d: %0d of %0d transactions issued before older transaction %0d, first write at %0d", cycle,
             passed, count, writer, writer_first);
  endtask

  task automatic check_image();
    int checked;
    checked = 0;
    for (int i = 0; i < u_score.image_count; i++) begin
      image_t entry;
      logic [127:0] seen;
      entry = image_t'(u_score.image_words[i]);
      seen = u_stage.visible_value(entry.key);
      if (seen != u_score.expected_value(entry.key)) begin
        bench_fail($sformatf("entry %h is visible as %h, the exposed transactions give %h", entry.key, seen,
                             u_score.expected_value(entry.key)));
      end
      if (entry.known) begin
        if (seen != entry.value) begin
          bench_fail($sformatf("entry %h is visible as %h, the reference model gives %h", entry.key, seen,
                               entry.value));
        end
        checked++;
      end
    end
    $display("cycle %0d: final image matches the reference model in %0d entries", cycle, checked);
  endtask

  task automatic execute(logic [255:0] command);
    logic [31:0] opcode;
    logic [31:0] value;
    logic [1:0] response;
    int accept;
    opcode = command[31:0];
    case (opcode)
      CMD_STREAM: begin
        for (int i = 0; i < int'(command[95:64]); i++) begin
          stream_queue.push_back(int'(command[63:32]) + i);
        end
      end
      CMD_WAIT_ACCEPTED: begin
        waiting_for = $sformatf("%0d records accepted", command[63:32]);
        while (accepted < int'(command[63:32])) begin
          @(cycle_done);
        end
      end
      CMD_WAIT_IDLE: begin
        waiting_for = "idle";
        wait_idle();
        $display("cycle %0d: idle, %0d records accepted, %0d version changes", cycle, accepted, flips);
      end
      CMD_AXI_WRITE: begin
        waiting_for = $sformatf("write to %h", command[43:32]);
        if ((command[159:128] & WRITE_WHILE_BUSY) != 0 && !stat_busy) begin
          bench_fail("unit idle where a write while busy was to be tested");
        end
        axi_write(command[43:32], command[95:64], response);
        if ((command[159:128] & WRITE_WHILE_BUSY) != 0 && !stat_busy) begin
          bench_fail("unit went idle before the write while busy completed");
        end
        if ((command[159:128] & WRITE_ANY_RESPONSE) == 0 && response != command[97:96]) begin
          bench_fail($sformatf("write of %h to %h answered with response %0d, expected %0d", command[95:64],
                               command[43:32], response, command[97:96]));
        end
      end
      CMD_AXI_READ: begin
        waiting_for = $sformatf("read of %h", command[43:32]);
        axi_read(command[43:32], value, accept);
        if (((value ^ command[95:64]) & command[127:96]) != '0) begin
          bench_fail($sformatf("register %h reads %h, expected %h under mask %h", command[43:32], value,
                               command[95:64], command[127:96]));
        end
      end
      CMD_RESET_CORE: begin
        waiting_for = "core reset";
        if (stream_queue.size() != 0 || current_record != NONE) begin
          $display("cycle %0d: %0d records not yet accepted are dropped at the core reset", cycle,
                   stream_queue.size() + (current_record != NONE));
          stream_queue.delete();
        end
        for (int i = 0; i < int'(command[127:96]); i++) begin
          after_reset.push_back(int'(command[95:64]) + i);
        end
        reset_length = command[63:32];
        reset_counts = 1'b1;
        reset_request = 1'b1;

        // Offer a register read from inside the reset, so that its address waits for the ready output
        while (reset_request || (reset_active && reset_age < 8)) begin
          @(cycle_done);
        end
        u_axi.start_read(REG_ID);
        while (reset_active) begin
          @(cycle_done);
        end
        wait_axi("read across rst_n");
        if (u_axi.address_cycle <= release_cycle) begin
          bench_fail("read address accepted while rst_n was asserted");
        end
        if (u_axi.response != RESP_OKAY || u_axi.read_data != ID_VALUE) begin
          bench_fail($sformatf("read of ID after rst_n gives %h (response %0d)", u_axi.read_data, u_axi.response));
        end
        $display("cycle %0d: read address accepted %0d clk cycles after rst_n release", cycle,
                 u_axi.address_cycle - release_cycle);
        if (u_axi.address_cycle - release_cycle != AXI_RELEASE_CYCLES) begin
          bench_fail($sformatf("read address accepted %0d clk cycles after rst_n release, the interface specifies %0d",
                               u_axi.address_cycle - release_cycle, AXI_RELEASE_CYCLES));
        end
      end
      CMD_RESET_AXI: begin
        int release_count;
        waiting_for = "AXI4-Lite reset";
        u_axi.start_reset(command[63:32], command[75:64], command[171:160], command[223:192]);
        $display("cycle %0d: s_axi_aresetn asserted for %0d clk_axi cycles", cycle, command[63:32]);
        wait_axi("reset and read");
        if (u_axi.response != RESP_OKAY || ((u_axi.read_data ^ command[127:96]) & command[159:128]) != '0) begin
          bench_fail($sformatf("read of %h after s_axi_aresetn gives %h (response %0d), expected %h",
                               command[75:64], u_axi.read_data, u_axi.response, command[127:96]));
        end
        release_count = axi_address_edge - axi_release_edge;
        $display("cycle %0d: read address accepted %0d clk_axi cycles after s_axi_aresetn release", cycle,
                 release_count);
        if (release_count != AXI_RESET_RELEASE_CYCLES) begin
          bench_fail($sformatf("read address accepted %0d clk_axi cycles after s_axi_aresetn release, %s %0d",
                               release_count, "the interface specifies", AXI_RESET_RELEASE_CYCLES));
        end
      end
      CMD_CHECK_IMAGE: begin
        check_image();
      end
      CMD_OUTCOME: begin
        waiting_for = "descriptors";
        check_outcome(command);
      end
      CMD_RATE: begin
        real rate;
        int entries;
        int start;
        int finish;
        rate = u_score.rate(command[63:32], command[95:64], entries, start, finish);
        $display("RATE %s %0.3f entries per cycle (%0d committed writes in %0d cycles)",
                 field_text(command[255:128], 4), rate, entries, finish - start + 1);
        if (command[96]) begin
          $display("FIGURE entries_per_cycle %0.3f", rate);
          $display("FIGURE window_start_ns %0.1f", (real'(start) - 0.5) * period_ns);
          $display("FIGURE window_end_ns %0.1f", (real'(finish) + 0.5) * period_ns);
        end
      end
      CMD_WAIT_CYCLES: begin
        wait_cycles(command[63:32]);
      end
      CMD_CHECK_FLIPS: begin
        waiting_for = "FLIPS";
        check_flips();
      end
      CMD_READ_RACE: begin
        waiting_for = "counter reads";
        read_race(command[63:32], command[95:64]);
      end
      CMD_EXPECT_IRQ: begin
        wait_cycles(4);
        if (stat_irq != command[32]) begin
          bench_fail($sformatf("stat_irq is %0d, expected %0d", stat_irq, command[32]));
        end
      end
      CMD_EXPECT_FATAL: begin
        int start;
        waiting_for = "stat_irq after the rejected RESTORE";
        start = cycle;
        while (!stat_irq) begin
          @(cycle_done);
          if (cycle - start > int'(command[63:32])) begin
            bench_fail("stat_irq did not rise after the stage rejected a RESTORE");
          end
        end
        if (!fatal_seen) begin
          bench_fail("stat_irq rose without a rejected RESTORE");
        end
        $display("cycle %0d: stat_irq raised after the rejected RESTORE", cycle);
        wait_cycles(200);
      end
      CMD_EXPECT_EVENT: begin
        int count;
        string what;
        count = u_score.count_event(command[63:32]);
        what = "transactions reissued after a rollback";
        if (command[63:32] == EVENT_COPY) begin
          what = "rollbacks with copies of closed-batch RESTOREs in the open batch";
        end else if (command[63:32] == EVENT_FATAL_FLIP) begin
          count = fatal_flips;
          what = "version changes after a rejected RESTORE";
        end else if (command[63:32] == EVENT_WRITER_PASSED) begin
          count = writer_passed;
          what = "transactions issued before an older writer with header writes waiting";
        end else if (command[63:32] == EVENT_INGEST_HELD) begin
          count = watched_stalls;
          what = "cycles in which a watched record waited for upd_ready";
        end
        $display("cycle %0d: %0d %s", cycle, count, what);
        if (count < int'(command[95:64])) begin
          bench_fail("the case this phase exists for was not exercised");
        end
      end
      CMD_CHECK_STATUS: begin
        waiting_for = "STATUS";
        axi_read(REG_STATUS, value, accept);
        if (command[32]) begin
          if (!value[1]) begin
            bench_fail($sformatf("STATUS %h does not show fatal", value));
          end
        end else if (value[3:0] != {1'b0, current_version, 2'b00} || value[31:16] != STAGING_SLOTS) begin
          bench_fail($sformatf("STATUS %h at idle, expected %h", value,
                               {16'(STAGING_SLOTS), 12'd0, 1'b0, current_version, 2'b00}));
        end
      end
      CMD_MARK: begin
        waiting_for = "records before the phase";
        while (stream_queue.size() != 0 || current_record != NONE) begin
          @(cycle_done);
        end
        $display("cycle %0d: phase: %s", cycle, field_text(command[255:32], 7));
      end
      CMD_AXI_PRESSURE: begin
        u_axi.pressure = command[63:32];
        $display("cycle %0d: RREADY and BREADY low in %0d%% of clk_axi cycles", cycle, command[63:32]);
      end
      CMD_WAIT_RESTORE: begin
        int seen;
        waiting_for = "a RESTORE";
        seen = u_score.restores;
        while (u_score.restores == seen) begin
          @(cycle_done);
        end
        wait_cycles(command[63:32]);
        $display("cycle %0d: rollback under way, %0d RESTOREs so far", cycle, u_score.restores - seen);
      end
      CMD_WATCH_STALLS: begin
        for (int i = 0; i < int'(command[95:64]); i++) begin
          stall_watched[int'(command[63:32]) + i] = 1'b1;
        end
      end
      CMD_CHECK_GAP: begin
        check_gap(command[63:32], command[95:64], command[127:96], command[159:128]);
      end
      CMD_CHECK_COUNTERS: begin
        waiting_for = "counters";
        check_counters(command);
      end
      CMD_END: begin
        $display("cycle %0d: %0d records, %0d version changes, %0d rejected transactions, %0d RESTOREs, %0d copies, %0d reissued, %0d packet lookups",
                 cycle, accepted, flips, u_score.rejections, u_score.restores, u_score.copies,
                 u_score.count_event(EVENT_REISSUE), packets_checked);
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH PASS");
        finished = 1'b1;
        $finish;
      end
      default: begin
        bench_fail($sformatf("unknown command %h", opcode));
      end
    endcase
  endtask

  // Command list from the reference model
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      bench_fail("no +test=NAME given");
    end
    if (!u_score.load(test)) begin
      bench_fail($sformatf("cannot read tests/cases/%s.*.hex", test));
    end
    $display("test %s: %0d records, %0d transactions, %0d commands", test, u_score.record_count,
             u_score.transaction_count, u_score.command_count);
    while (reset_active) begin
      @(cycle_done);
    end
    waiting_for = "s_axi_aresetn release";
    u_axi.start_release();
    wait_axi("release");
    wait_cycles(8);
    for (int pc = 1; pc < u_score.command_count && !finished; pc++) begin
      last_progress = cycle;
      execute(u_score.commands[pc]);
    end
    if (!finished) begin
      bench_fail("command list ended without END");
    end
  end

endmodule

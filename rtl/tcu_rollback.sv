// Rollback restore order

module tcu_rollback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [9:0]  start_head,
  input  logic [9:0]  start_last,
  input  logic        start_ver,
  input  logic        start_double,
  input  logic        window_restart,
  input  logic [31:0] window,

  output logic        jump_valid,
  output logic [9:0]  jump_slot,
  output logic        jump_restore,
  output logic        jump_more,
  output logic        jump_skip,
  output logic        jump_ver,
  input  logic        jump_taken,
  input  logic        chain_taken,
  output logic        chain_more,

  input  logic        record_valid,
  input  logic        record_more,
  input  logic [9:0]  record_slot,

  output logic        done
);

  typedef enum logic [2:0] {
    PhaseIdle,
    PhaseScanJump,
    PhaseScan,
    PhaseSegmentJump,
    PhaseSegment,
    PhasePop
  } phase_t;

  phase_t      phase_q;
  logic [9:0]  head_q;
  logic [9:0]  last_q;
  logic        ver_q;
  logic        double_q;
  logic        copy_q;
  logic        pop;
  logic [9:0]  launch_q;
  logic [9:0]  scan_index_q;
  logic [4:0]  segment_q;
  logic [4:0]  pop_left_q;
  logic [5:0]  window_index_q;
  logic [9:0]  checkpoint_q [32];
  logic [9:0]  stack_q [32];

  logic [4:0]  segment_last;
  logic        last_pop;
  logic        pop_ready;
  logic [9:0]  head_next;
  logic [9:0]  scan_checkpoint;
  logic [9:0]  pop_slot;
  logic        offer_valid_q;
  logic [9:0]  offer_slot_q;
  logic        offer_valid_next;
  logic [9:0]  offer_slot_next;

  // Records in the segment being walked, less one
  assign segment_last = (segment_q == last_q[9:5]) ? last_q[4:0] : 5'd31;
  assign last_pop = pop_left_q == 5'd0;

  // A doubled record is restored in both pending sets before it is popped
  assign pop_ready = (phase_q == PhasePop) & (!double_q | copy_q);
  assign pop = pop_ready & jump_taken;

  // Describe the offered jump
  always_comb begin
    jump_restore = 1'b0;
    jump_more = last_q != 10'd0;
    jump_skip = 1'b0;
    jump_ver = ver_q ^ copy_q;
    unique case (phase_q)
      PhaseSegmentJump: begin
        jump_more = segment_last != 5'd0;
      end
      PhasePop: begin
        jump_restore = 1'b1;
        jump_more = 1'b0;
        jump_skip = !window_index_q[5] & !window[window_index_q[4:0]];
      end
      default: begin
      end
    endcase
  end

  // The offered slot and its valid bit are registers, computed a cycle ahead from the
  // phase steps below, so that the header macros' address pins see no phase decode and no
  // checkpoint mux. The late jump_taken only chooses between holding the offer and a
  // value already made from registers.
  assign head_next = start ? start_head : head_q;
  assign scan_checkpoint = (scan_index_q[4:0] == 5'd0 && scan_index_q[9:5] == last_q[9:5]) ? record_slot
                                                                                          : checkpoint_q[last_q[9:5]];
  assign pop_slot = last_pop ? checkpoint_q[segment_q - 5'd1] : stack_q[1];

  always_comb begin
    offer_valid_next = 1'b0;
    offer_slot_next = offer_slot_q;
    unique case (phase_q)
      PhaseIdle: begin
        offer_valid_next = start;
        offer_slot_next = head_next;
      end
      PhaseScanJump: begin
        offer_valid_next = !jump_taken;
        offer_slot_next = head_next;
      end
      PhaseScan: begin
        offer_valid_next = record_valid && !record_more;
        offer_slot_next = scan_checkpoint;
      end
      PhaseSegmentJump: begin
        offer_valid_next = !jump_taken;
      end
      PhaseSegment: begin
        offer_valid_next = record_valid && !record_more;
        offer_slot_next = record_slot;
      end
      PhasePop: begin
        offer_valid_next = !(pop && last_pop && segment_q == 5'd0);
        if (pop) begin
          offer_slot_next = pop_slot;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
    end else begin
      offer_valid_q <= offer_valid_next;
    end
    offer_slot_q <= offer_slot_next;
  end

  assign jump_valid = offer_valid_q;
  assign jump_slot = offer_slot_q;

  assign chain_more = (phase_q == PhaseScan) ? (launch_q != last_q) : (launch_q[4:0] != segment_last);
  assign done = pop & last_pop & (segment_q == 5'd0);

  // Step through scan, segments and pops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PhaseIdle;
      window_index_q <= 6'd0;
    end else begin
      if (window_restart) begin
        window_index_q <= 6'd0;
      end
      unique case (phase_q)
        PhaseIdle: begin
          if (start) begin
            phase_q <= PhaseScanJump;
          end
        end
        PhaseScanJump: begin
          if (jump_taken) begin
            phase_q <= PhaseScan;
          end
        end
        PhaseScan: begin
          if (record_valid && !record_more) begin
            phase_q <= PhaseSegmentJump;
          end
        end
        PhaseSegmentJump: begin
          if (jump_taken) begin
            phase_q <= PhaseSegment;
          end
        end
        PhaseSegment: begin
          if (record_valid && !record_more) begin
            phase_q <= PhasePop;
          end
        end
        PhasePop: begin
          if (pop) begin
            if (!window_index_q[5]) begin
              window_index_q <= window_index_q + 6'd1;
            end
            if (last_pop && segment_q == 5'd0) begin
              phase_q <= PhaseIdle;
            end else if (last_pop) begin
              phase_q <= PhaseSegmentJump;
            end
          end
        end
        default: begin
          phase_q <= PhaseIdle;
        end
      endcase
    end
  end

  // Track the transaction and the segment being restored
  always_ff @(posedge clk) begin
    if (start) begin
      head_q <= start_head;
      last_q <= start_last;
      ver_q <= start_ver;
      double_q <= start_double;
    end

    if (start) begin
      copy_q <= 1'b0;
    end else if (phase_q == PhasePop && jump_taken) begin
      copy_q <= double_q & !copy_q;
    end

    if (jump_taken) begin
      launch_q <= 10'd1;
    end else if (chain_taken) begin
      launch_q <= launch_q + 10'd1;
    end

    if (start) begin
      scan_index_q <= 10'd0;
    end else if (phase_q == PhaseScan && record_valid) begin
      scan_index_q <= scan_index_q + 10'd1;
    end

    if (phase_q == PhaseScan && record_valid && !record_more) begin
      segment_q <= last_q[9:5];
    end else if (pop && last_pop) begin
      segment_q <= segment_q - 5'd1;
    end

    if (phase_q == PhaseSegment && record_valid && !record_more) begin
      pop_left_q <= segment_last;
    end else if (pop) begin
      pop_left_q <= pop_left_q - 5'd1;
    end
  end

  // Save every 32nd slot of the scan
  always_ff @(posedge clk) begin
    if (phase_q == PhaseScan && record_valid && scan_index_q[4:0] == 5'd0) begin
      checkpoint_q[scan_index_q[9:5]] <= record_slot;
    end
  end

  // Push the segment, pop it in reverse
  always_ff @(posedge clk) begin
    if (phase_q == PhaseSegment && record_valid) begin
      stack_q[0] <= record_slot;
      for (int i = 1; i < 32; i++) begin
        stack_q[i] <= stack_q[i-1];
      end
    end else if (pop) begin
      for (int i = 0; i < 31; i++) begin
        stack_q[i] <= stack_q[i+1];
      end
    end
  end

endmodule

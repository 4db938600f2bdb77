// Commit sequencer

module tcu_sequencer
  import tcu_pkg::*;
#(
  parameter int N_INFLIGHT = 32,
  parameter int ID_W = $clog2(N_INFLIGHT)
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pick_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ID_W-1:0] pick_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   pick_head,
  input  logic [5:0]   pick_tag,
  input  logic         pick_discard,
  input  logic [1:0]   pick_cause,
  output logic         pick_take,

  output logic         walk_follow,
  output logic         walk_jump_valid,
  output logic [9:0]   walk_jump_slot,
  output logic [7:0]   walk_header_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  walk_header_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   walk_entry_next,
  input  logic [127:0] walk_entry_data,

  output logic         undo_wr_valid,
  output logic [9:0]   undo_wr_slot,
  output logic [127:0] undo_wr_data,
  output logic         undo_rd_valid,
  output logic [9:0]   undo_rd_slot,
  input  logic [127:0] undo_rd_data,

  output logic         a_rd_valid,
  output logic [5:0]   a_rd_tag,
  input  logic         a_rd_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]  a_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         a_rd_data_valid,
  output logic         b_wr_valid,
  output logic [5:0]   b_wr_tag,
  output logic [27:0]  b_wr_data,

  output logic         op_valid,
  output logic [1:0]   op_kind,
  output logic         op_ver,
  output logic [2:0]   op_group,
  output logic [2:0]   op_table,
  output logic [14:0]  op_index,
  output logic [15:0]  op_mask,
  output logic [127:0] op_data,
  output logic         version,
  input  logic         return_ok,
  input  logic [127:0] return_data,
  input  logic [3:0]   rtn_latency,
  input  logic [15:0]  flip_gap,

  output logic         retire_valid,
  output logic [5:0]   retire_tag,

  output logic         committed_event,
  output logic         rejected_event,
  output logic         discarded_event,
  output logic         entries_event,
  output logic         flip_event,
  output logic         rollback_event,
  output logic         fatal,
  output logic         rollback_active,
  output logic         seq_busy
);

  localparam logic [1:0] ModeIssue = 2'd0;
  localparam logic [1:0] ModeRestore = 2'd1;
  localparam logic [1:0] ModeWalk = 2'd2;

  typedef enum logic [1:0] {
    StateRun,
    StateDrain,
    StateRestore,
    StateReissue
  } state_t;

  // Header fields
  logic        link_end;
  logic [9:0]  link_next;
  logic [15:0] key_mask;
  logic [14:0] key_index;
  logic [2:0]  key_table;
  logic [2:0]  key_group;

  assign link_end = walk_header_data[47];
  assign link_next = walk_header_data[46:37];
  assign key_mask = walk_header_data[36:21];
  assign key_group = walk_header_data[20:18];
  assign key_table = walk_header_data[17:15];
  assign key_index = walk_header_data[14:0];

  // Descriptor A fields
  logic [9:0] descriptor_head;
  logic [9:0] descriptor_last;

  assign descriptor_head = a_rd_data[27:18];
  assign descriptor_last = a_rd_data[17:8];

  // Control state
  state_t     state_q;
  state_t     state_next;
  logic       fatal_q;
  logic       fatal_next;
  logic       halt;
  logic       issue_state;
  logic       walk_halt_q;
  logic [2:0] jump_source_q;

  assign halt = (state_q == StateDrain) | fatal_q;
  assign issue_state = ((state_q == StateRun) | (state_q == StateReissue)) & !fatal_q;

  // Pick queue
  logic [1:0] queue_count_q;
  logic [9:0] queue_head_q [2];
  logic [5:0] queue_tag_q [2];
  logic       queue_push;
  logic       queue_pop;
  logic       discard_take;

  // Issue list
  logic [5:0] list_tag_q [64];
  logic       list_ver_q [64];
  logic       list_rejected_q [64];
  logic [2:0] list_group_q [64];
  logic       list_last_q [64];

  logic [6:0] tail_q;
  logic [6:0] issued_end_q;
  logic [6:0] close_end_q;
  logic [6:0] flip_end_q;
  logic [6:0] retire_q;

  // Transaction at the op register
  logic        in_transaction_q;
  logic        transaction_ver_q;
  logic [10:0] issued_count_q;

  // Batches and version
  logic        version_q;
  logic        closed_valid_q;
  logic        closed_ver_q;
  logic [15:0] since_flip_q;
  logic        gap_ok_q;
  logic [20:0] flip_count_q;
  logic        close_now;
  logic        flip_now;
  logic        restore_walking;
  logic        open_ver;

  // Rollback
  logic [6:0]  rejected_position_q;
  logic [6:0]  cursor_q;
  logic [6:0]  reissue_end_q;
  logic        reissue_pending_q;
  logic        spans_q;
  logic        cursor_in_closed;
  logic [6:0]  cursor_offset;
  logic        partial_q;
  logic        reissue_ready_q;
  logic [9:0]  reissue_head_q;
  logic        fetch_request_q;
  logic        fetch_wait_q;
  logic        fetch_done;
  logic        reject_now;
  logic        drain_done;
  logic        restore_finish;
  logic        rejected_in_closed;
  logic [6:0]  rejected_offset;
  logic [6:0]  closed_offset;
  logic        rollback_event_q;

  // Walk pipeline
  logic        chain;
  logic        chain_taken;
  logic        walk_header_valid;
  logic [9:0]  walk_header_slot;
  logic        jump_taken;
  logic        jump_valid;
  logic [9:0]  jump_slot;
  logic [1:0]  jump_mode;
  logic        jump_more;
  logic        jump_skip;
  logic        chain_more;

  logic        header_valid_q;
  logic        header_follow_q;
  logic [9:0]  header_slot_q;
  logic [1:0]  header_mode_q;
  logic        header_first_q;
  logic [6:0]  header_position_q;
  logic        header_skip_q;
  logic        header_ver_q;
  logic        walk_entry_valid_next;
  logic        undo_rd_valid_q;

  logic        entry_valid_q;
  logic        entry_restore_q;
  logic        entry_first_q;
  logic        entry_last_q;
  logic [6:0]  entry_position_q;
  logic        entry_ver_q;
  logic [9:0]  entry_slot_q;
  logic [2:0]  entry_group_q;
  logic [2:0]  entry_table_q;
  logic [14:0] entry_index_q;
  logic [15:0] entry_mask_q;

  logic        op_load;
  logic        op_write_load;
  logic        load_ver;
  logic        op_valid_q;
  logic [1:0]  op_kind_q;
  logic        op_ver_q;
  logic [2:0]  op_group_q;
  logic [2:0]  op_table_q;
  logic [14:0] op_index_q;
  logic [15:0] op_mask_q;
  logic [127:0] op_data_q;
  logic [9:0]  op_slot_q;
  logic [6:0]  op_position_q;

  // Tracker results
  logic        reject;
  logic [6:0]  reject_position;
  logic [2:0]  reject_group;
  logic        restore_failed;
  logic [31:0] window;
  logic [1:0]  ver_idle;

  // Rollback engine
  logic        engine_start;
  logic [9:0]  engine_last;
  logic        engine_jump_valid;
  logic [9:0]  engine_jump_slot;
  logic        engine_jump_restore;
  logic        engine_jump_more;
  logic        engine_jump_skip;
  logic        engine_chain_more;
  logic        engine_done;
  logic        engine_jump_ver;

  // Retirement
  logic        retire_go;
  logic [20:0] retire_batch_q;
  logic        retire_valid_q;
  logic [5:0]  retire_tag_q;
  logic [27:0] b_data_q;
  logic        committed_event_q;
  logic        rejected_event_q;
  logic        discarded_event_q;
  logic        flip_event_q;

  // Take picks
  assign queue_push = pick_valid & !pick_discard & (queue_count_q != 2'd2) & !fatal_q;
  assign discard_take = pick_valid & pick_discard & !retire_go & !fatal_q;
  assign pick_take = queue_push | discard_take;

  // Choose the next header read
  // The header address pins see the jump through one AND-OR of registers. jump_source_q (run,
  // reissue, restore) and walk_halt_q are loaded from the next state, so they always equal the
  // decode of state_q and halt. They serve this mux alone, because state_q fans out widely.
  assign jump_valid = (jump_source_q[0] & (queue_count_q != 2'd0))
                    | (jump_source_q[1] & reissue_ready_q)
                    | (jump_source_q[2] & engine_jump_valid);
  assign jump_slot = ({10{jump_source_q[0]}} & queue_head_q[0])
                   | ({10{jump_source_q[1]}} & reissue_head_q)
                   | ({10{jump_source_q[2]}} & engine_jump_slot);

  always_comb begin
    jump_mode = ModeIssue;
    jump_more = 1'b1;
    jump_skip = 1'b0;
    if (state_q == StateRestore) begin
      jump_mode = engine_jump_restore ? ModeRestore : ModeWalk;
      jump_more = engine_jump_more;
      jump_skip = engine_jump_skip;
    end
  end

  // The header macros feed their own next address here, so the end flag only steers one mux.
  assign chain = header_follow_q & !link_end;
  assign chain_more = (header_mode_q == ModeIssue) | engine_chain_more;
  assign walk_header_valid = !walk_halt_q & (chain | jump_valid);
  assign walk_header_slot = chain ? link_next : jump_slot;
  assign chain_taken = !walk_halt_q & chain;
  assign jump_taken = !walk_halt_q & !chain & jump_valid;
  assign queue_pop = jump_taken & jump_source_q[0];

  // Give the staging banks the jump and only the registered half of the chain decision. They
  // decode the end flag and the next slot from each header bank's read data themselves.
  assign walk_follow = !walk_halt_q & header_follow_q;
  assign walk_jump_valid = !walk_halt_q & jump_valid;
  assign walk_jump_slot = jump_slot;
  assign walk_header_row = walk_header_slot[7:0];

  // Tell the staging banks which one the walk reads an entry from at the next edge
  assign walk_entry_valid_next = chain_taken ? (header_mode_q == ModeIssue)
                                             : (jump_taken & (jump_mode == ModeIssue));

  for (genvar b = 0; b < 4; b++) begin : g_entry_next
    assign walk_entry_next[b] = walk_entry_valid_next & (walk_header_slot[9:8] == 2'(b));
  end

  // Header stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid_q <= 1'b0;
      header_follow_q <= 1'b0;
      undo_rd_valid_q <= 1'b0;
    end else begin
      header_valid_q <= walk_header_valid;
      header_follow_q <= chain_taken ? chain_more : (jump_taken & jump_more);
      undo_rd_valid_q <= jump_taken & (jump_mode == ModeRestore) & !jump_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_header_valid) begin
      header_slot_q <= walk_header_slot;
      header_first_q <= !chain;
    end
    if (jump_taken) begin
      header_mode_q <= jump_mode;
      header_position_q <= tail_q;
      header_skip_q <= jump_skip;
      header_ver_q <= engine_jump_ver;
    end
  end

  assign undo_rd_valid = undo_rd_valid_q;
  assign undo_rd_slot = header_slot_q;

  // Entry stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= header_valid_q & !halt
                     & ((header_mode_q == ModeIssue) | ((header_mode_q == ModeRestore) & !header_skip_q));
    end
  end

  // Fields are used only under entry_valid_q, so they load without an enable
  always_ff @(posedge clk) begin
    entry_restore_q <= header_mode_q == ModeRestore;
    entry_first_q <= header_first_q;
    entry_last_q <= link_end;
    entry_position_q <= header_position_q;
    entry_ver_q <= header_ver_q;
    entry_slot_q <= header_slot_q;
    entry_group_q <= key_group;
    entry_table_q <= key_table;
    entry_index_q <= key_index;
    entry_mask_q <= key_mask;
  end

  // Op register
  assign op_load = entry_valid_q & !halt;
  assign op_write_load = op_load & !entry_restore_q;
  assign open_ver = (closed_valid_q | close_now) ? version_q : !version_q;

  always_comb begin
    if (entry_restore_q) begin
      load_ver = entry_ver_q;
    end else if (entry_first_q) begin
      load_ver = open_ver;
    end else begin
      load_ver = transaction_ver_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      op_kind_q <= OP_IDLE;
    end else begin
      op_valid_q <= op_load;
      if (!op_load) begin
        op_kind_q <= OP_IDLE;
      end else if (entry_restore_q) begin
        op_kind_q <= OP_RESTORE;
      end else begin
        op_kind_q <= OP_WRITE;
      end
    end
  end

  // The trunk reads the fields only under op_valid
  always_ff @(posedge clk) begin
    op_ver_q <= load_ver;
    op_group_q <= entry_group_q;
    op_table_q <= entry_table_q;
    op_index_q <= entry_index_q;
    op_mask_q <= entry_restore_q ? 16'hffff : entry_mask_q;
    op_data_q <= entry_restore_q ? undo_rd_data : walk_entry_data;
    op_slot_q <= entry_slot_q;
    op_position_q <= entry_position_q;
  end

  assign op_valid = op_valid_q;
  assign op_kind = op_kind_q;
  assign op_ver = op_ver_q;
  assign op_group = op_group_q;
  assign op_table = op_table_q;
  assign op_index = op_index_q;
  assign op_mask = op_mask_q;
  assign op_data = op_data_q;

  // Follow the transaction entering the op register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_transaction_q <= 1'b0;
      issued_count_q <= 11'd0;
    end else if (restore_finish) begin
      in_transaction_q <= 1'b0;
      issued_count_q <= 11'd0;
    end else if (op_write_load) begin
      in_transaction_q <= !entry_last_q;
      if (entry_first_q) begin
        issued_count_q <= 11'd1;
      end else begin
        issued_count_q <= issued_count_q + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_write_load && entry_first_q) begin
      transaction_ver_q <= open_ver;
    end
  end

  // Track responses
  tcu_tracker u_tracker (
    .clk,
    .rst_n,
    .issue_valid     (op_load),
    .issue_ver       (load_ver),
    .op_valid        (op_valid_q),
    .op_restore      (op_kind_q == OP_RESTORE),
    .op_ver          (op_ver_q),
    .op_slot         (op_slot_q),
    .op_position     (op_position_q),
    .op_group        (op_group_q),
    .rtn_latency,
    .return_ok,
    .return_data,
    .undo_wr_valid,
    .undo_wr_slot,
    .undo_wr_data,
    .reject,
    .reject_position,
    .reject_group,
    .restore_failed,
    .entries_event,
    .window,
    .ver_idle
  );

  // Close and flip batches
  assign close_now = issue_state & !closed_valid_q & !in_transaction_q & (issued_end_q != close_end_q);

  // The last RESTOREs are counted as outstanding only once they reach the op register, so the
  // flip also waits for the walk stages to hold none.
  assign restore_walking = (header_valid_q & (header_mode_q == ModeRestore))
                         | (entry_valid_q & entry_restore_q);
  assign flip_now = closed_valid_q & ver_idle[closed_ver_q] & gap_ok_q & !fatal_q
                  & (state_q != StateDrain) & (state_q != StateRestore) & !restore_walking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      version_q <= 1'b0;
      closed_valid_q <= 1'b0;
      since_flip_q <= 16'hffff;
      gap_ok_q <= 1'b1;
      flip_count_q <= 21'd0;
      flip_event_q <= 1'b0;
    end else begin
      flip_event_q <= flip_now;
      if (flip_now) begin
        version_q <= !version_q;
        closed_valid_q <= 1'b0;
        flip_count_q <= flip_count_q + 21'd1;
      end else if (close_now) begin
        closed_valid_q <= 1'b1;
      end
      if (flip_now) begin
        since_flip_q <= 16'd1;
        gap_ok_q <= (flip_gap <= 16'd1);
      end else if (since_flip_q != 16'hffff) begin
        since_flip_q <= since_flip_q + 16'd1;
        gap_ok_q <= (flip_gap <= since_flip_q + 16'd1);
      end else begin
        gap_ok_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      closed_ver_q <= !version_q;
    end
  end

  // Decide the rollback steps
  assign reject_now = reject & issue_state;
  assign drain_done = (state_q == StateDrain) & (ver_idle == 2'b11) & !header_valid_q & !entry_valid_q;
  assign restore_finish = (state_q == StateRestore) & engine_done & (cursor_q == rejected_position_q);
  assign rejected_offset = rejected_position_q - flip_end_q;
  assign closed_offset = close_end_q - flip_end_q;
  assign rejected_in_closed = rejected_offset < closed_offset;

  // When the rolled-back writes span the closed and the open batch, each RESTORE of a closed-batch
  // write is issued once more with the open batch's ver. A RESTORE in the open batch's pending set can
  // carry bytes of the rejected transaction (the undone write had merged onto them), and only a later
  // op on that entry in the same set covers them, whatever order the reissue and the flips take.
  assign cursor_offset = cursor_q - flip_end_q;
  assign cursor_in_closed = cursor_offset < closed_offset;

  assign fetch_done = fetch_wait_q & a_rd_data_valid;
  assign engine_start = (state_q == StateRestore) & fetch_done;
  assign engine_last = partial_q ? issued_count_q[9:0] - 10'd1 : descriptor_last;

  // Step the rollback states
  always_comb begin
    state_next = state_q;
    unique case (state_q)
      StateRun, StateReissue: begin
        if (reject_now) begin
          state_next = StateDrain;
        end else if (state_q == StateReissue && jump_taken && cursor_q + 7'd1 == reissue_end_q) begin
          state_next = StateRun;
        end
      end
      StateDrain: begin
        if (drain_done) begin
          state_next = StateRestore;
        end
      end
      StateRestore: begin
        if (restore_finish) begin
          state_next = (rejected_position_q + 7'd1 == reissue_end_q) ? StateRun : StateReissue;
        end
      end
      default: begin
        state_next = StateRun;
      end
    endcase
  end

  assign fatal_next = fatal_q | restore_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= StateRun;
      fatal_q <= 1'b0;
      walk_halt_q <= 1'b0;
      jump_source_q <= 3'b001;
    end else begin
      state_q <= state_next;
      fatal_q <= fatal_next;
      walk_halt_q <= (state_next == StateDrain) | fatal_next;
      jump_source_q <= {state_next == StateRestore, state_next == StateReissue, state_next == StateRun};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_pending_q <= 1'b0;
      reissue_ready_q <= 1'b0;
      fetch_request_q <= 1'b0;
      fetch_wait_q <= 1'b0;
      rollback_event_q <= 1'b0;
    end else begin
      rollback_event_q <= reject_now;

      if (a_rd_grant && fetch_request_q) begin
        fetch_request_q <= 1'b0;
        fetch_wait_q <= 1'b1;
      end
      if (fetch_done) begin
        fetch_wait_q <= 1'b0;
      end

      unique case (state_q)
        StateRun, StateReissue: begin
          if (reject_now) begin
            reissue_ready_q <= 1'b0;
            fetch_request_q <= 1'b0;
            fetch_wait_q <= 1'b0;
          end else if (state_q == StateReissue) begin
            if (fetch_done) begin
              reissue_ready_q <= 1'b1;
            end
            if (jump_taken) begin
              reissue_ready_q <= 1'b0;
              if (cursor_q + 7'd1 == reissue_end_q) begin
                reissue_pending_q <= 1'b0;
              end else begin
                fetch_request_q <= 1'b1;
              end
            end
          end
        end
        StateDrain: begin
          if (drain_done) begin
            reissue_pending_q <= 1'b1;
            fetch_request_q <= 1'b1;
          end
        end
        StateRestore: begin
          if (restore_finish) begin
            if (rejected_position_q + 7'd1 == reissue_end_q) begin
              reissue_pending_q <= 1'b0;
            end else begin
              fetch_request_q <= 1'b1;
            end
          end else if (engine_done) begin
            fetch_request_q <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reject_now) begin
      rejected_position_q <= reject_position;
    end

    if (drain_done) begin
      cursor_q <= issued_end_q - 7'd1;
      partial_q <= in_transaction_q;
      spans_q <= rejected_in_closed & (issued_end_q != close_end_q);
      if (!reissue_pending_q) begin
        reissue_end_q <= tail_q;
      end
    end else if (restore_finish) begin
      cursor_q <= rejected_position_q + 7'd1;
    end else if (state_q == StateRestore && engine_done) begin
      cursor_q <= cursor_q - 7'd1;
    end else if (state_q == StateReissue && jump_taken) begin
      cursor_q <= cursor_q + 7'd1;
    end

    if (engine_start) begin
      partial_q <= 1'b0;
    end

    if (fetch_done) begin
      reissue_head_q <= descriptor_head;
    end
  end

  assign a_rd_valid = fetch_request_q;
  assign a_rd_tag = list_tag_q[cursor_q[5:0]];

  tcu_rollback u_rollback (
    .clk,
    .rst_n,
    .start          (engine_start),
    .start_head     (descriptor_head),
    .start_last     (engine_last),
    .start_ver      (list_ver_q[cursor_q[5:0]]),
    .start_double   (spans_q & cursor_in_closed),
    .window_restart (drain_done),
    .window,
    .jump_valid     (engine_jump_valid),
    .jump_slot      (engine_jump_slot),
    .jump_restore   (engine_jump_restore),
    .jump_more      (engine_jump_more),
    .jump_skip      (engine_jump_skip),
    .jump_ver       (engine_jump_ver),
    .jump_taken     (jump_taken & (state_q == StateRestore)),
    .chain_taken    (chain_taken & (header_mode_q == ModeWalk)),
    .chain_more     (engine_chain_more),
    .record_valid   (header_valid_q & (header_mode_q == ModeWalk)),
    .record_more    (header_follow_q),
    .record_slot    (header_slot_q),
    .done           (engine_done)
  );

  // Move the issue list pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= 7'd0;
      issued_end_q <= 7'd0;
      close_end_q <= 7'd0;
      flip_end_q <= 7'd0;
      retire_q <= 7'd0;
    end else begin
      if (restore_finish) begin
        tail_q <= rejected_position_q + 7'd1;
        issued_end_q <= rejected_position_q + 7'd1;
      end else begin
        if (jump_taken && jump_mode == ModeIssue) begin
          tail_q <= tail_q + 7'd1;
        end
        if (op_write_load && entry_first_q) begin
          issued_end_q <= issued_end_q + 7'd1;
        end
      end

      if (restore_finish && rejected_in_closed) begin
        close_end_q <= rejected_position_q + 7'd1;
      end else if (close_now) begin
        close_end_q <= issued_end_q;
      end

      if (flip_now) begin
        flip_end_q <= close_end_q;
      end

      if (retire_go) begin
        retire_q <= retire_q + 7'd1;
      end
    end
  end

  // Write the issue list
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      list_tag_q[tail_q[5:0]] <= queue_tag_q[0];
    end

    if (jump_taken && jump_mode == ModeIssue) begin
      list_rejected_q[tail_q[5:0]] <= 1'b0;
    end
    if (reject_now) begin
      list_rejected_q[reject_position[5:0]] <= 1'b1;
      list_group_q[reject_position[5:0]] <= reject_group;
    end

    if (op_write_load && entry_first_q) begin
      list_ver_q[entry_position_q[5:0]] <= open_ver;
    end

    if (jump_taken && jump_mode == ModeIssue) begin
      list_last_q[tail_q[5:0]] <= 1'b0;
    end
    if (close_now) begin
      list_last_q[issued_end_q[5:0] - 6'd1] <= 1'b1;
    end
    if (restore_finish && rejected_in_closed) begin
      list_last_q[rejected_position_q[5:0]] <= 1'b1;
    end
  end

  // Keep the pick queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
    end else begin
      queue_count_q <= queue_count_q + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_head_q[0] <= queue_head_q[1];
      queue_tag_q[0] <= queue_tag_q[1];
    end
    if (queue_push) begin
      queue_head_q[queue_count_q[0] ^ queue_pop] <= pick_head;
      queue_tag_q[queue_count_q[0] ^ queue_pop] <= pick_tag;
    end
  end

  // Retire one transaction per cycle
  assign retire_go = retire_q != flip_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_q <= 1'b0;
      committed_event_q <= 1'b0;
      rejected_event_q <= 1'b0;
      discarded_event_q <= 1'b0;
      retire_batch_q <= 21'd1;
    end else begin
      retire_valid_q <= retire_go | discard_take;
      committed_event_q <= retire_go & !list_rejected_q[retire_q[5:0]];
      rejected_event_q <= retire_go & list_rejected_q[retire_q[5:0]];
      discarded_event_q <= discard_take;
      if (retire_go && list_last_q[retire_q[5:0]]) begin
        retire_batch_q <= retire_batch_q + 21'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_go) begin
      retire_tag_q <= list_tag_q[retire_q[5:0]];
      if (list_rejected_q[retire_q[5:0]]) begin
        b_data_q <= {OUTCOME_REJECTED, 2'd0, list_group_q[retire_q[5:0]], retire_batch_q};
      end else begin
        b_data_q <= {OUTCOME_COMMITTED, 2'd0, 3'd0, retire_batch_q};
      end
    end else if (discard_take) begin
      retire_tag_q <= pick_tag;
      b_data_q <= {OUTCOME_PROTOCOL, pick_cause, 3'd0, flip_count_q};
    end
  end

  assign retire_valid = retire_valid_q;
  assign retire_tag = retire_tag_q;
  assign b_wr_valid = retire_valid_q;
  assign b_wr_tag = retire_tag_q;
  assign b_wr_data = b_data_q;

  // Status and events
  assign version = version_q;
  assign committed_event = committed_event_q;
  assign rejected_event = rejected_event_q;
  assign discarded_event = discarded_event_q;
  assign flip_event = flip_event_q;
  assign rollback_event = rollback_event_q;
  assign fatal = fatal_q;
  assign rollback_active = state_q != StateRun;
  assign seq_busy = (queue_count_q != 2'd0) | (state_q != StateRun) | header_valid_q | entry_valid_q
                  | op_valid_q | (ver_idle != 2'b11) | (retire_q != tail_q) | retire_valid_q;

endmodule

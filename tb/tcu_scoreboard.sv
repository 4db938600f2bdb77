// Scoreboard for port operations, version changes and final state

`timescale 1ns / 1ps

module tcu_scoreboard
  import tcu_tb_pkg::*;
();

  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_RECORDS = 32768;
  localparam int MAX_TRANSACTIONS = 16384;

  typedef struct {
    int serial;
    int record;
    int transaction;
    bit ver;
    bit ok;
    bit restored;
    logic [127:0] base;
    int cycle;
  } write_t;

  typedef struct {
    bit ver;
    bit is_write;
    bit ok;
  } issued_t;

  typedef enum int {ROLLBACK_NONE, ROLLBACK_DRAIN, ROLLBACK_RESTORE} rollback_state_t;
  typedef enum int {COPY_NEVER, COPY_ALWAYS, COPY_UNDECIDED} copy_mode_t;

  // Tables written by the reference model
  logic [255:0] commands [MAX_COMMANDS];
  logic [351:0] record_words [MAX_RECORDS];
  logic [127:0] transaction_words [MAX_TRANSACTIONS];
  logic [159:0] image_words [MAX_RECORDS];
  int record_count;
  int transaction_count;
  int image_count;
  int command_count;
  int cycle_limit;
  int by_signature [logic [63:0]];

  // State per transaction and record
  bit flipped [];
  int flip_index [];
  int retire_flip [];
  bit reject_seen [];
  int attempts [];
  int attempt_start [];
  bit attempt_ver [];
  int first_cycle [];
  int last_cycle [];
  int accept_flips [];
  int accept_cycle [];
  bit live [];
  bit issued [];

  // Operations issued and not yet made visible, in issue order
  write_t writes[$];
  issued_t unanswered[$];
  int outstanding [2];
  int write_serial;
  logic [20:0] touched0[$];
  logic [20:0] touched1[$];
  int expect_next;
  int epoch;
  int highest_accepted;
  int commit_cycles[$];
  logic [20:0] compare_keys[$];

  // Expected visible image from the transactions exposed so far
  logic [127:0] expected [logic [20:0]];

  // Rollback in progress: the rejected transaction, its RESTORE plan and the reissue queue
  rollback_state_t rollback_state;
  int rollback_transaction;
  int rollback_start;
  bit rollback_ver;
  int restore_plan[$];
  copy_mode_t copy_mode;
  bit copy_due;
  int copy_cycle;
  logic [20:0] copy_key;
  logic [127:0] copy_data;
  int copy_record;
  int reissue[$];

  // Counts from the ports since the last clear or rst_n
  int rollbacks;
  int entries_answered;
  int entry_cycles[$];
  int committed_unsettled;

  int restores;
  int copies;
  int copy_rollbacks;
  int rejections;
  bit trace;

  initial begin
    record_count = 0;
    transaction_count = 0;
    image_count = 0;
    command_count = 0;
    cycle_limit = 0;
    outstanding[0] = 0;
    outstanding[1] = 0;
    write_serial = 0;
    expect_next = NONE;
    epoch = 0;
    highest_accepted = -1;
    rollback_state = ROLLBACK_NONE;
    copy_due = 1'b0;
    rollbacks = 0;
    entries_answered = 0;
    committed_unsettled = 0;
    restores = 0;
    copies = 0;
    copy_rollbacks = 0;
    rejections = 0;
    trace = $test$plusargs("trace");
  end

  function automatic record_t record_at(int number);
    return record_t'(record_words[number]);
  endfunction

  function automatic transaction_t transaction_at(int number);
    return transaction_t'(transaction_words[number]);
  endfunction

  function automatic logic [20:0] record_key(int number);
    record_t record;
    record = record_at(number);
    return record.upd_data[164:144];
  endfunction

  function automatic bit load(string test);
    string base;
    logic [255:0] header;
    base = {"tests/cases/", test};
    for (int i = 0; i < MAX_COMMANDS; i++) begin
      commands[i] = '1;
    end
    $readmemh({base, ".commands.hex"}, commands);
    header = commands[0];
    if (header[31:0] != CMD_HEADER) begin
      return 1'b0;
    end
    record_count = header[63:32];
    transaction_count = header[95:64];
    image_count = header[127:96];
    cycle_limit = header[159:128];
    command_count = header[191:160];
    if (record_count > MAX_RECORDS || transaction_count > MAX_TRANSACTIONS || image_count > MAX_RECORDS
        || command_count > MAX_COMMANDS) begin
      return 1'b0;
    end
    if (record_count > 0) begin
      $readmemh({base, ".records.hex"}, record_words, 0, record_count - 1);
    end
    if (transaction_count > 0) begin
      $readmemh({base, ".transactions.hex"}, transaction_words, 0, transaction_count - 1);
    end
    if (image_count > 0) begin
      $readmemh({base, ".image.hex"}, image_words, 0, image_count - 1);
    end
    flipped = new[transaction_count];
    flip_index = new[transaction_count];
    retire_flip = new[transaction_count];
    reject_seen = new[transaction_count];
    attempts = new[transaction_count];
    attempt_start = new[transaction_count];
    attempt_ver = new[transaction_count];
    first_cycle = new[transaction_count];
    last_cycle = new[transaction_count];
    issued = new[transaction_count];
    accept_flips = new[record_count];
    accept_cycle = new[record_count];
    live = new[record_count];
    for (int t = 0; t < transaction_count; t++) begin
      flipped[t] = 1'b0;
      flip_index[t] = 0;
      retire_flip[t] = -1;
      reject_seen[t] = 1'b0;
      attempts[t] = 0;
      attempt_start[t] = 0;
      attempt_ver[t] = 1'b0;
      first_cycle[t] = 0;
      last_cycle[t] = 0;
      issued[t] = 1'b0;
    end
    for (int r = 0; r < record_count; r++) begin
      record_t record;
      logic [63:0] signature;
      live[r] = 1'b0;
      accept_flips[r] = -1;
      accept_cycle[r] = 0;
      record = record_at(r);
      signature = attribution_hash(record.upd_data[164:144], record.upd_data[143:128], record.upd_data[127:0]);
      if (by_signature.exists(signature)) begin
        return 1'b0;
      end
      by_signature[signature] = r;
    end
    return 1'b1;
  endfunction

  function automatic logic [127:0] expected_value(logic [20:0] key);
    if (expected.exists(key)) begin
      return expected[key];
    end
    return initial_value(key);
  endfunction

  function automatic int accepted_at(int number);
    return accept_cycle[number];
  endfunction

  function automatic int first_write_at(int t);
    return first_cycle[t];
  endfunction

  function automatic void note_accept(int number, int visible_flips, int cycle);
    record_t record;
    record = record_at(number);
    accept_flips[number] = visible_flips;
    accept_cycle[number] = cycle;
    if (record.transaction != NONE && int'(record.transaction) > highest_accepted) begin
      highest_accepted = record.transaction;
    end
  endfunction

  function automatic void issue(bit ver, bit is_write, bit ok, logic [20:0] key);
    outstanding[ver]++;
    unanswered.push_back('{ver: ver, is_write: is_write, ok: ok});
    if (ver) begin
      touched1.push_back(key);
    end else begin
      touched0.push_back(key);
    end
  endfunction

  // ENTRIES counts WRITE responses with ok = 1 as they reach the ports
  function automatic void note_response(int cycle);
    issued_t issued;
    if (unanswered.size() == 0) begin
      bench_fail("stage answered an operation that the scoreboard never saw");
    end
    issued = unanswered.pop_front();
    outstanding[issued.ver]--;
    if (issued.is_write && issued.ok) begin
      entries_answered++;
      entry_cycles.push_back(cycle);
    end
  endfunction

  function automatic int entries_until(int cycle);
    int count;
    count = 0;
    foreach (entry_cycles[i]) begin
      if (entry_cycles[i] <= cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int write_position(int serial);
    foreach (writes[i]) begin
      if (writes[i].serial == serial) begin
        return i;
      end
    end
    bench_fail($sformatf("issued write %0d is no longer tracked", serial));
    return -1;
  endfunction

  function automatic bit nothing_to_restore();
    foreach (writes[i]) begin
      if (writes[i].serial >= rollback_start && writes[i].ok && !writes[i].restored) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Transactions issued after the rejected one go ahead of anything still waiting for reissue
  function automatic void plan_reissue();
    int later[$];
    foreach (writes[i]) begin
      if (writes[i].serial >= rollback_start && writes[i].transaction != rollback_transaction) begin
        if (later.size() == 0 || later[later.size() - 1] != writes[i].transaction) begin
          later.push_back(writes[i].transaction);
        end
      end
    end
    foreach (later[i]) begin
      issued[later[i]] = 1'b0;
    end
    foreach (reissue[i]) begin
      later.push_back(reissue[i]);
    end
    reissue = later;
  endfunction

  function automatic void finish_rollback();
    if (copy_mode == COPY_ALWAYS) begin
      copy_rollbacks++;
    end
    rollback_state = ROLLBACK_NONE;
    copy_due = 1'b0;
    restore_plan.delete();
  endfunction

  // First RESTORE: every response is back; plan the accepted writes of T and later in reverse issue order
  function automatic void begin_restores(int cycle);
    bit open_any;
    bit open_accepted;
    if (unanswered.size() != 0) begin
      bench_fail($sformatf("first RESTORE of the rollback of transaction %0d while %0d responses are outstanding",
                           rollback_transaction, unanswered.size()));
    end
    open_any = 1'b0;
    open_accepted = 1'b0;
    restore_plan.delete();
    foreach (writes[i]) begin
      if (writes[i].serial >= rollback_start) begin
        if (writes[i].ver != rollback_ver) begin
          open_any = 1'b1;
          open_accepted |= writes[i].ok;
        end
        if (writes[i].ok && !writes[i].restored) begin
          restore_plan.push_front(writes[i].serial);
        end
      end
    end
    if (restore_plan.size() == 0) begin
      bench_fail($sformatf("RESTORE in the rollback of transaction %0d, which has no accepted write to undo",
                           rollback_transaction));
    end

    // Copies follow closed-batch RESTOREs when the open batch holds writes. With only rejected writes there,
    // whether it holds writes is left open, so the first closed-batch RESTORE decides for the whole rollback.
    copy_mode = open_accepted ? COPY_ALWAYS : (open_any ? COPY_UNDECIDED : COPY_NEVER);
    copy_due = 1'b0;
    plan_reissue();
    rollback_state = ROLLBACK_RESTORE;
    expect_next = NONE;
    if (trace) begin
      $display("cycle %0d: rollback of transaction %0d, %0d RESTOREs, copies %s, reissue of %0d transactions",
               cycle, rollback_transaction, restore_plan.size(), copy_mode.name(), reissue.size());
    end
  endfunction

  // A transaction's first write: every older transaction that writes one of its entries is issued already
  function automatic void check_issue_order(int t);
    transaction_t transaction;
    transaction = transaction_at(t);
    for (int r = transaction.first; r < int'(transaction.first) + int'(transaction.count); r++) begin
      int u;
      u = record_at(r).previous_same_key;
      while (u != NONE) begin
        int ut;
        transaction_t owner;
        ut = record_at(u).transaction;
        owner = transaction_at(ut);
        if (int'(owner.epoch) != epoch) begin
          break;
        end
        if (ut != t && owner.outcome != DISCARDED) begin
          if (!issued[ut]) begin
            bench_fail($sformatf("transaction %0d issued while older transaction %0d, which writes entry %h, is not",
                                 t, ut, record_key(r)));
          end
          break;
        end
        u = record_at(u).previous_same_key;
      end
    end
  endfunction

  // A WRITE on a port: attribute it to its record by its masked data and check it against the model
  function automatic void note_write(int cycle, int group, logic [20:0] key, logic [15:0] mask, logic [127:0] data,
                                     bit ver, bit ok, logic [127:0] base);
    logic [63:0] signature;
    int r;
    int t;
    record_t record;
    transaction_t transaction;
    signature = attribution_hash(key, mask, data);
    if (!by_signature.exists(signature)) begin
      bench_fail($sformatf("WRITE on group %0d to entry %h (mask %h, data %h) matches no record", group, key,
                           mask, data));
    end
    r = by_signature[signature];
    record = record_at(r);
    if (trace) begin
      $display("cycle %0d: record %0d of transaction %0d", cycle, r, record.transaction);
    end
    if (record.upd_data[164:144] != key || record.upd_data[143:128] != mask
        || ((record.upd_data[127:0] ^ data) & expand_mask(mask)) != '0) begin
      bench_fail($sformatf("WRITE on group %0d differs from record %0d", group, r));
    end
    t = record.transaction;
    if (t == NONE) begin
      bench_fail($sformatf("record %0d, dropped by a protocol error, was issued on group %0d", r, group));
    end
    transaction = transaction_at(t);
    if (transaction.outcome == DISCARDED) begin
      bench_fail($sformatf("record %0d of discarded transaction %0d (tag %0d) was issued", r, t, transaction.tag));
    end
    if (int'(transaction.epoch) != epoch) begin
      bench_fail($sformatf("record %0d of transaction %0d from before the last rst_n was issued", r, t));
    end
    if (flipped[t]) begin
      bench_fail($sformatf("transaction %0d was issued again after it became visible", t));
    end
    if (live[r]) begin
      bench_fail($sformatf("record %0d was issued twice without a RESTORE between", r));
    end

    // Rollback order: no WRITE until the last RESTORE and its copy
    if (rollback_state == ROLLBACK_RESTORE) begin
      if (copy_due && copy_mode == COPY_UNDECIDED && restore_plan.size() == 0) begin
        copy_mode = COPY_NEVER;
        finish_rollback();
      end else begin
        bench_fail($sformatf("WRITE of record %0d issued with %0d RESTOREs of the rollback of transaction %0d left",
                             r, restore_plan.size() + copy_due, rollback_transaction));
      end
    end

    // A rollback with nothing to undo ends once every response is back
    if (rollback_state == ROLLBACK_DRAIN && record.flags[0] && unanswered.size() == 0 && nothing_to_restore()) begin
      plan_reissue();
      copy_mode = COPY_NEVER;
      finish_rollback();
      expect_next = NONE;
    end

    // Walk order: group order, arrival order within a group, one transaction at a time
    if (expect_next != NONE && r != expect_next) begin
      bench_fail($sformatf("walk order broken: record %0d issued where record %0d was due", r, expect_next));
    end
    if (expect_next == NONE && !record.flags[0]) begin
      bench_fail($sformatf("record %0d issued without its transaction's first record in walk order", r));
    end
    expect_next = record.walk_next;
    write_serial++;
    if (record.flags[0]) begin
      if (reissue.size() > 0) begin
        if (reissue[0] != t) begin
          bench_fail($sformatf("transaction %0d issued where the rollback's reissue of transaction %0d was due", t,
                               reissue[0]));
        end
        void'(reissue.pop_front());
      end
      check_issue_order(t);
      issued[t] = 1'b1;
      attempts[t]++;
      attempt_start[t] = write_serial;
      attempt_ver[t] = ver;
    end else if (attempt_ver[t] != ver) begin
      bench_fail($sformatf("transaction %0d issued with both ver values", t));
    end

    if (!ok) begin
      if (transaction.outcome != REJECTED && transaction.outcome != LOST) begin
        bench_fail($sformatf("stage rejected record %0d of transaction %0d that the model commits", r, t));
      end
      if (!reject_seen[t]) begin
        rejections++;
      end
      reject_seen[t] = 1'b1;
      if (rollback_state == ROLLBACK_NONE) begin
        rollback_state = ROLLBACK_DRAIN;
        rollback_transaction = t;
        rollback_start = attempt_start[t];
        rollback_ver = attempt_ver[t];
        rollbacks++;
      end
    end
    live[r] = ok;
    writes.push_back('{serial: write_serial, record: r, transaction: t, ver: ver, ok: ok, restored: 1'b0,
                       base: base, cycle: cycle});
    issue(ver, 1'b1, ok, key);
  endfunction

  // A RESTORE: the next planned one, with its write's ver and the entry returned for that write, or a copy
  function automatic void note_restore(int cycle, int group, logic [20:0] key, logic [15:0] mask,
                                       logic [127:0] data, bit ver);
    int position;
    write_t undone;
    if (mask != 16'hFFFF) begin
      bench_fail($sformatf("RESTORE on group %0d with byte mask %h", group, mask));
    end
    if (rollback_state == ROLLBACK_DRAIN) begin
      begin_restores(cycle);
    end else if (rollback_state != ROLLBACK_RESTORE) begin
      bench_fail($sformatf("RESTORE on group %0d to entry %h outside a rollback", group, key));
    end
    restores++;
    issue(ver, 1'b0, 1'b1, key);

    // Copy of the previous RESTORE with the open batch's ver
    if (copy_due) begin
      copy_due = 1'b0;
      if (key == copy_key && data == copy_data && ver != rollback_ver) begin
        if (copy_mode == COPY_UNDECIDED) begin
          copy_mode = COPY_ALWAYS;
        end
        copies++;
        if (restore_plan.size() == 0) begin
          finish_rollback();
        end
        return;
      end
      if (copy_mode == COPY_ALWAYS) begin
        bench_fail($sformatf("RESTORE of record %0d (entry %h) not followed by its copy with ver %0d in the next cycle",
                             copy_record, copy_key, !rollback_ver));
      end
      copy_mode = COPY_NEVER;
    end

    if (restore_plan.size() == 0) begin
      bench_fail($sformatf("RESTORE on group %0d to entry %h after the rollback of transaction %0d was complete",
                           group, key, rollback_transaction));
    end
    position = write_position(restore_plan.pop_front());
    undone = writes[position];
    if (record_key(undone.record) != key) begin
      bench_fail($sformatf("RESTORE to entry %h where reverse issue order gives record %0d (entry %h)", key,
                           undone.record, record_key(undone.record)));
    end
    if (undone.ver != ver) begin
      bench_fail($sformatf("RESTORE of record %0d with ver %0d, its write had ver %0d", undone.record, ver,
                           undone.ver));
    end
    if (undone.base != data) begin
      bench_fail($sformatf("RESTORE of record %0d carries %h, the stage returned %h for its write", undone.record,
                           data, undone.base));
    end
    writes[position].restored = 1'b1;
    live[undone.record] = 1'b0;
    if (undone.ver == rollback_ver && copy_mode != COPY_NEVER) begin
      copy_due = 1'b1;
      copy_cycle = cycle + 1;
      copy_key = key;
      copy_data = data;
      copy_record = undone.record;
    end else if (restore_plan.size() == 0) begin
      finish_rollback();
    end
  endfunction

  // End of a port cycle: a copy that was due in it and did not come
  function automatic void end_cycle(int cycle);
    if (copy_due && cycle >= copy_cycle) begin
      if (copy_mode == COPY_ALWAYS) begin
        bench_fail($sformatf("RESTORE of record %0d (entry %h) not followed by its copy with ver %0d in the next cycle",
                             copy_record, copy_key, !rollback_ver));
      end
      copy_mode = COPY_NEVER;
      copy_due = 1'b0;
      if (restore_plan.size() == 0) begin
        finish_rollback();
      end
    end
  endfunction

  // Every older transaction sharing an entry must be visible, or never become visible
  function automatic void check_closure(int t);
    transaction_t transaction;
    transaction = transaction_at(t);
    for (int r = transaction.first; r < int'(transaction.first) + int'(transaction.count); r++) begin
      int u;
      record_t record;
      record = record_at(r);
      u = record.previous_same_key;
      while (u != NONE) begin
        record_t older;
        transaction_t owner;
        int ut;
        older = record_at(u);
        ut = older.transaction;
        owner = transaction_at(ut);
        if (ut != t) begin
          if (flipped[ut]) begin
            break;
          end
          if (!(owner.outcome == DISCARDED || owner.outcome == LOST || int'(owner.epoch) < epoch
                || (owner.outcome == REJECTED && reject_seen[ut]))) begin
            bench_fail($sformatf("transaction %0d became visible before older transaction %0d, which writes entry %h",
                                 t, ut, record_key(r)));
          end
        end
        u = older.previous_same_key;
      end
    end
  endfunction

  // Version change to v: the set exposed must be whole transactions that the model commits
  function automatic void note_flip(int cycle, bit v, int visible_flips);
    write_t kept[$];
    int exposed [int];
    int order[$];
    compare_keys.delete();
    if (outstanding[v] != 0) begin
      bench_fail($sformatf("version turned %0d with %0d operations of that ver unanswered", v, outstanding[v]));
    end
    if (rollback_state == ROLLBACK_RESTORE) begin
      bench_fail($sformatf("version changed during the RESTOREs of the rollback of transaction %0d",
                           rollback_transaction));
    end
    foreach (writes[i]) begin
      transaction_t owner;
      owner = transaction_at(writes[i].transaction);
      if (writes[i].ver != v) begin
        kept.push_back(writes[i]);
        continue;
      end
      if (owner.outcome == REJECTED) begin
        retire_flip[writes[i].transaction] = visible_flips;
      end
      if (writes[i].ok && !writes[i].restored) begin
        int t;
        t = writes[i].transaction;
        if (!exposed.exists(t)) begin
          exposed[t] = 0;
          first_cycle[t] = writes[i].cycle;
        end
        exposed[t]++;
        last_cycle[t] = writes[i].cycle;
        commit_cycles.push_back(writes[i].cycle);
        live[writes[i].record] = 1'b0;
      end
    end
    writes = kept;
    foreach (exposed[t]) begin
      transaction_t transaction;
      transaction = transaction_at(t);
      if (exposed[t] != int'(transaction.count)) begin
        bench_fail($sformatf("version change exposed %0d of the %0d writes of transaction %0d", exposed[t],
                             transaction.count, t));
      end
      if (transaction.outcome != COMMITTED && transaction.outcome != INDETERMINATE
          && transaction.outcome != LOST) begin
        bench_fail($sformatf("version change exposed transaction %0d (tag %0d), which must never be visible", t,
                             transaction.tag));
      end
      if (transaction.outcome == LOST && reject_seen[t]) begin
        bench_fail($sformatf("version change exposed transaction %0d, which a stage rejected", t));
      end
      if (transaction.outcome == LOST) begin
        committed_unsettled++;
      end
      if (flipped[t]) begin
        bench_fail($sformatf("transaction %0d exposed a second time", t));
      end
      flipped[t] = 1'b1;
      flip_index[t] = visible_flips;
      order.push_back(t);
    end
    foreach (order[i]) begin
      check_closure(order[i]);
    end

    // Apply the newly exposed transactions in arrival order
    order.sort();
    foreach (order[i]) begin
      transaction_t transaction;
      transaction = transaction_at(order[i]);
      for (int r = transaction.first; r < int'(transaction.first) + int'(transaction.count); r++) begin
        record_t record;
        logic [20:0] key;
        record = record_at(r);
        key = record.upd_data[164:144];
        expected[key] = merge(expected_value(key), record.upd_data[127:0], record.upd_data[143:128]);
        compare_keys.push_back(key);
      end
    end

    // Entries that the change or the new transactions touch, for the caller to compare
    if (v) begin
      foreach (touched1[i]) begin
        compare_keys.push_back(touched1[i]);
      end
      touched1.delete();
    end else begin
      foreach (touched0[i]) begin
        compare_keys.push_back(touched0[i]);
      end
      touched0.delete();
    end
  endfunction

  function automatic int compare_count();
    return compare_keys.size();
  endfunction

  function automatic logic [20:0] compare_key(int i);
    return compare_keys[i];
  endfunction

  function automatic void note_reset();
    writes.delete();
    unanswered.delete();
    outstanding[0] = 0;
    outstanding[1] = 0;
    touched0.delete();
    touched1.delete();
    expect_next = NONE;
    rollback_state = ROLLBACK_NONE;
    copy_due = 1'b0;
    restore_plan.delete();
    reissue.delete();
    rollbacks = 0;
    entries_answered = 0;
    entry_cycles.delete();
    committed_unsettled = 0;
    epoch++;
    for (int r = 0; r < record_count; r++) begin
      live[r] = 1'b0;
    end
  endfunction

  // Counter clears at an idle point
  function automatic void clear_counter(logic [11:0] address);
    if (address == REG_ENTRIES) begin
      entries_answered = 0;
      entry_cycles.delete();
    end else if (address == REG_ROLLBACKS) begin
      rollbacks = 0;
    end else if (address == REG_COMMITTED) begin
      committed_unsettled = 0;
    end
  endfunction

  function automatic int pending_responses();
    return unanswered.size();
  endfunction

  // At an idle point every transaction accepted so far has its final outcome
  function automatic void check_idle();
    if (rollback_state == ROLLBACK_DRAIN && nothing_to_restore()) begin
      plan_reissue();
      copy_mode = COPY_NEVER;
      finish_rollback();
    end
    if (rollback_state != ROLLBACK_NONE) begin
      bench_fail($sformatf("unit idle in the middle of the rollback of transaction %0d", rollback_transaction));
    end
    if (reissue.size() != 0) begin
      bench_fail($sformatf("unit idle with transaction %0d and %0d more never reissued after a rollback", reissue[0],
                           reissue.size() - 1));
    end
    if (writes.size() != 0) begin
      bench_fail($sformatf("unit idle with %0d issued writes never made visible or restored", writes.size()));
    end
    for (int t = 0; t <= highest_accepted; t++) begin
      transaction_t transaction;
      transaction = transaction_at(t);
      if (int'(transaction.epoch) == epoch) begin
        if (transaction.outcome == COMMITTED && !flipped[t]) begin
          bench_fail($sformatf("transaction %0d (tag %0d) never became visible", t, transaction.tag));
        end
        if (transaction.outcome == REJECTED && !reject_seen[t]) begin
          bench_fail($sformatf("transaction %0d (tag %0d) retired without the stage rejecting a write", t,
                               transaction.tag));
        end
      end
    end
  endfunction

  // Committed WRITE operations per cycle from the first write of one transaction to the last of another
  function automatic real rate(int first, int last, output int entries, output int start, output int finish);
    if (!flipped[first] || !flipped[last]) begin
      bench_fail($sformatf("rate window transactions %0d and %0d are not both visible", first, last));
    end
    start = first_cycle[first];
    finish = last_cycle[last];
    if (finish <= start) begin
      bench_fail("empty rate window");
    end
    entries = 0;
    foreach (commit_cycles[i]) begin
      if (commit_cycles[i] >= start && commit_cycles[i] <= finish) begin
        entries++;
      end
    end
    return real'(entries) / real'(finish - start + 1);
  endfunction

  // Batch field of descriptor B: version changes since rst_n, counted from 1
  function automatic void check_batch(int t, int tag, int batch, int visible_flips);
    transaction_t transaction;
    int lower;
    int upper;
    transaction = transaction_at(t);
    if (transaction.outcome == COMMITTED) begin
      if (!flipped[t]) begin
        bench_fail($sformatf("descriptor B of tag %0d says committed, transaction %0d never became visible", tag, t));
      end
      lower = flip_index[t];
      upper = flip_index[t];
    end else if (transaction.outcome == REJECTED) begin
      if (retire_flip[t] < 0) begin
        bench_fail($sformatf("transaction %0d (tag %0d) has no version change that retired it", t, tag));
      end
      lower = retire_flip[t];
      upper = retire_flip[t];
    end else begin
      // A discarded transaction takes the count at its pick, somewhere after the erring record
      if (transaction.error_record == NONE || accept_flips[transaction.error_record] < 0) begin
        bench_fail($sformatf("discarded transaction %0d has no accepted erring record", t));
      end
      lower = accept_flips[transaction.error_record];
      upper = visible_flips;
    end
    if (batch < (lower & 21'h1FFFFF) || batch > (upper & 21'h1FFFFF)) begin
      bench_fail($sformatf("tag %0d: batch %0d in descriptor B, the version changes give %0d to %0d", tag, batch,
                           lower, upper));
    end
  endfunction

  function automatic int count_event(int kind);
    int count;
    count = 0;
    if (kind == EVENT_COPY) begin
      count = copy_rollbacks;
    end else if (kind == EVENT_REISSUE) begin
      for (int t = 0; t < transaction_count; t++) begin
        if (attempts[t] > 1) begin
          count++;
        end
      end
    end
    return count;
  endfunction

endmodule

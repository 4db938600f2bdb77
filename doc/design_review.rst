===========================
Ivinghoe-TCU design review
===========================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in writing it. Each row below gives a fault with the
case that shows it, its severity, the fix now in the design plan and the
interface specification (or the reason for none), and the test or run that
covers it. Rows 1 to 10 come from the first review. Rows S1 to S6 come from a
second review of ordinary operation after those fixes, and row S7 from working
the rollback cases through the stage contract while the specification was
written.

Tests are runs of the top-level testbench (``+test=NAME``), which checks the
stage groups' visible images against the reference model at every version
change in every run. The Murphi models are ``model/message.m`` (operations,
responses and version changes against the stage's images and pending sets)
and ``model/checker.m`` (the checker pipeline, cycle by cycle). Each planted
fault in ``tests/cases/model_faults`` is a deliberate error that
``make -C model faults`` expects a model to catch.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A record of T finds writer ID 3 live in C1 in the cycle in which ID 3
       is freed. C2 then sets bit 3 of T's row after its column has cleared.
       When ID 3 is given to a younger transaction that rewrites T's entry,
       each waits for the other. An ID left in a filter barrier after it is
       freed does the same.
     - serious
     - C2 masks the merged bits with the allocated IDs, and a freed ID's
       column clears in the cycle after the take, before the ID can be
       offered again. A freed ID leaves both barriers, and an empty barrier
       clears its half.
     - ``+test=dependency_ordering`` (writers issued at their dependent's
       lookup, live rows evicted into the filter, held picks with pending
       writers), ``model/checker.m`` with faults ``checker_no_live_mask`` and
       ``checker_barrier_insert_wins``
   * - 2
     - One-record transactions at one per cycle need a write and a read of
       descriptor A each cycle, and B needs two writes a transaction, on
       single-port macros. The rate is at most 0.5 entries per cycle.
     - serious
     - The fields read at each pick are kept in registers per ID. A is
       written once at close and B once at retirement. Rollback and software
       reads use free cycles.
     - ``+test=short_transactions`` (one-record transactions, 0.999 entries
       per cycle), ``+test=workload`` (0.999)
   * - 3
     - Disjoint one-record transactions at ``RTN_LATENCY`` 15 hold about 51
       IDs when an ID lives until the flip, more than 48 allow. A chain of
       dependent transactions waits one round trip a link.
     - serious
     - A dependent waits only for its writer's pick, because the trunk keeps
       issue order, and an ID is freed at pick. A rejection undoes the
       rejected and all later transactions in reverse order and reissues the
       later ones.
     - ``+test=short_transactions`` (one-record transactions at
       ``RTN_LATENCY`` 15, dependent chains at 2, 4 and 15, each 0.999 or
       better), ``+test=rollback`` (dependents issued behind the rejected
       transaction)
   * - 4
     - With slot s in bank s mod 4, records in group order 0, 1, 2, 3
       repeated put all group-0 records in bank 0. The walk then holds bank 0
       for 16 cycles while ingest needs it every fourth cycle.
     - serious
     - First a skewed slot-to-bank mapping, later replaced by the bank choice
       at arrival of row S5.
     - ``+test=record_patterns`` (group patterns that repeat every 1, 2, 3,
       4, 8 and 16 records, records 0, 5, 10 and 15 of every 16 in group 0,
       every fourth record in one group over 480 records, 0.997 to 1.000
       entries per cycle)
   * - 5
     - Read as one image per version, the next batch writes straight into the
       image that lookups read. Its writes show before it commits, and the
       committed batch's writes are lost at the next flip.
     - serious
     - The stage contract has a visible image and two pending sets applied at
       the version change. ``FLIP_GAP`` spaces the changes.
     - every run (visible images checked at every version change),
       ``+test=registers``, ``+test=core_reset`` and ``+test=axi_reset``
       (``FLIP_GAP`` set, with packets checked in every group),
       ``+test=rollback``, ``model/message.m``
   * - 6
     - T7's third record has a reserved bit set. T7 is rejected, and records 4
       to 10 open a new transaction with tag 7 that commits. Seven of its 10
       writes then show. A tag mismatch, a lost last flag or a 1,025th record
       does the same.
     - serious
     - An error discards the open transaction and drops records up to and
       including the next last flag. A tag mismatch drops the intruding
       transaction too.
     - ``+test=protocol_errors`` (a reserved bit in the first, a middle and
       the last record, a tag mismatch and a 1,025th record, each in
       mid-traffic and followed by a reuse of the tag)
   * - 7
     - Back-to-back 1,024-record transactions. The second is admitted only
       after the first flips, which halves the rate.
     - serious
     - None in capacity, which the requirements fix at 1,024 slots. The plan
       derives the largest transaction that keeps one entry per cycle (496
       records at ``RTN_LATENCY`` 4) and the rate above it.
     - ``+test=max_length`` (0.661 entries per cycle over two 1,024-record
       transactions and the gap between them), ``+test=exhaustion`` (staging,
       in-flight ID and tag exhaustion)
   * - 8
     - A gate from ``rst_n`` to ``upd_ready`` leaves
       889 - 25 - 444 - 470 = -50 ps. A ready registered from the port rises
       before the input register leaves reset, and the record accepted then
       is lost.
     - serious
     - Each ready output is a register driven by the reset of the logic
       behind it. The interface gives the cycles from release to the first
       transfer.
     - ``+test=core_reset`` and ``+test=axi_reset`` (each reset alone in
       mid-traffic, a transfer offered from the first cycle after release),
       ``+test=fatal_restore`` (``rst_n`` after a halt). The four-state reset
       simulation is not written yet.
   * - 9
     - The port station of group 7 is 476 um from the ``clk`` pin. An RVT
       chain with root, one level and clock gates gives an estimated 404 ps
       with derate, over 350 ps.
     - serious
     - SLVT root and trunk buffers and LVT branch and leaf buffers, budgeted
       stage by stage in the plan.
     - no run yet, because no clock tree has been built and the script that
       measures insertion and skew at each tree build does not exist yet
   * - 10
     - A throughput goal of 0.98 passes one lost cycle per 64-record
       transaction. The cell ceiling is twice the estimate. Insertion and skew
       have no goal in the sign-off command.
     - partly accepted
     - The goal is 0.99. The ceiling stays, because synthesis settings alone
       move the count by half, and ``N_INFLIGHT`` is set against about
       50,000 cells. Insertion and skew are to be measured by the project's
       own script, which is not written yet.
     - ``+test=workload`` (``FIGURE entries_per_cycle``, 0.999), the first
       synthesis (58,162 cells at ``N_INFLIGHT`` 16)
   * - S1
     - A short transaction closes while its last headers still wait behind
       the walk. Picked at once, the walk reads a stale header and follows a
       wrong chain.
     - serious
     - A transaction is ready only when no header-pool entry or write offer
       of its ID is waiting.
     - ``+test=dependency_ordering`` (held picks, writers closing with their
       headers pending)
   * - S2
     - A packet that looked up group 2 before a version change reaches group
       5 after it and sees half of a transaction.
     - serious
     - Packets carry the version they entered with, each stage keeps the
       previous image, and the chip sets ``FLIP_GAP`` to at least the
       pipeline's packet latency.
     - ``+test=registers``, ``+test=core_reset`` and ``+test=axi_reset``
       (packets checked in every group while ``FLIP_GAP`` is set),
       ``model/message.m`` (packet across a version change, fault
       ``message_no_flip_gap``)
   * - S3
     - T sits in the closed batch and U, issued later, rewrites T's entry in
       the open batch. U's undo entry holds T's bytes, so restoring U leaves
       them pending in the open batch's set, visible at its flip.
     - serious
     - Pending operations hold the whole entry and merge on arrival, and all
       transactions issued after T are reissued. The first fix, a new write
       in the same set, fails when T's batch flips before the reissue
       arrives, as the message model showed. Each RESTORE of a closed-batch
       write is therefore followed by a copy with the open batch's ``ver``.
     - ``+test=rollback`` (rejections across two batches, copies checked),
       ``model/message.m`` with fault ``message_no_open_set_copy``
   * - S4
     - A discarded transaction is not issued, and nothing returns its ID, tag
       and slots. Ingest stalls for good once they run out.
     - serious
     - Discarded transactions close, are picked without issuing, free their
       ID, retire at once and release tag and slots in arrival order.
     - ``+test=protocol_errors`` (each discarded tag used again)
   * - S5
     - The skewed mapping was checked only for record patterns that repeat
       every 1 to 32 records. Other patterns can still make the
       group-ordered walk read one bank for many cycles in a row while ingest
       needs it.
     - serious
     - The bank is chosen at arrival by rotation per group, avoiding the
       walk's bank. Each bank has its own pointers, reclaimed by pointers
       stored at close.
     - ``+test=record_patterns``
   * - S6
     - Tests that assume the checker keeps transactions in arrival order cannot
       see a dependency that the checker loses.
     - moderate
     - The specification lets a younger independent transaction pass an older
       one whose headers are pending, but not a dependent one.
     - ``+test=dependency_ordering`` (dependent and independent transactions
       behind writers with pending headers, issue order checked against
       every older writer of each entry)
   * - S7
     - As in S3, but the reissued U's write to the entry is rejected. The
       open batch's set ends with the RESTORE that holds T's bytes, and they
       show at that batch's flip.
     - serious
     - The first fix, a RESTORE of the rejected write with the value the
       stage returned for it, fails in the same way. Rejected writes get no
       RESTORE, and the copies of row S3 cover the case.
     - ``+test=rollback`` (reissued transactions rejected again),
       ``model/message.m`` with fault ``message_no_open_set_copy``

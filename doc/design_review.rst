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

Tests are runs of the top-level testbench (``+test=NAME``). The Murphi models
are ``model/message.m`` (operations, responses and version changes against the
stage's images and pending sets) and ``model/checker.m`` (the checker
pipeline, cycle by cycle).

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
     - C2 masks the merged bits with the IDs live in that cycle. A freed ID
       leaves both barriers, an empty barrier clears its half, and ready
       tests the row masked by the live IDs.
     - ``model/checker.m``, ``+test=chain`` (a writer picked in the cycle its
       dependent looks it up, live rows evicted into the filter)
   * - 2
     - One-record transactions at one per cycle need a write and a read of
       descriptor A each cycle, and B needs two writes a transaction, on
       single-port macros. The rate is at most 0.5 entries per cycle.
     - serious
     - The fields read at each pick are kept in registers per ID. A is
       written once at close and B once at retirement. Rollback and software
       reads use free cycles.
     - ``+test=workload`` (one-record transactions)
   * - 3
     - Disjoint one-record transactions at ``RTN_LATENCY`` 15 hold about 51
       IDs when an ID lives until the flip, more than 48 allow. A chain of
       dependent transactions waits one round trip a link.
     - serious
     - A dependent waits only for its writer's pick, because the trunk keeps
       issue order, and an ID is freed at pick. A rejection restores the
       rejected and all later transactions in reverse order and reissues the
       later ones.
     - ``+test=workload`` at ``RTN_LATENCY`` 15, ``+test=chain``,
       ``+test=rollback`` (dependents issued behind the rejected
       transaction)
   * - 4
     - With slot s in bank s mod 4, records in group order 0, 1, 2, 3
       repeated put all group-0 records in bank 0. The walk then holds bank 0
       for 16 cycles while ingest needs it every fourth cycle.
     - serious
     - First a skewed slot-to-bank mapping, later replaced by the bank choice
       at arrival of row S5.
     - ``+test=stride`` (runs of 1, 2, 3, 4, 8 and 16 records per group)
   * - 5
     - Read as one image per version, the next batch writes straight into the
       image that lookups read. Its writes show before it commits, and the
       committed batch's writes are lost at the next flip.
     - serious
     - The stage contract has a visible image and two pending sets applied at
       the version change. ``FLIP_GAP`` spaces the changes.
     - ``model/message.m``, the testbench's stage model checking the visible
       images at each version change in all runs
   * - 6
     - T7's third record has a reserved bit set. T7 is rejected, and records 4
       to 10 open a new transaction with tag 7 that commits. Seven of its 10
       writes then show. A tag mismatch, a lost last flag or a 1,025th record does
       the same.
     - serious
     - An error discards the open transaction and drops records up to and
       including the next last flag. A tag mismatch drops the intruding
       transaction too.
     - ``+test=protocol`` (each cause in mid-traffic)
   * - 7
     - Back-to-back 1,024-record transactions. The second is admitted only
       after the first flips, which halves the rate.
     - serious
     - None in capacity, which the requirements fix at 1,024 slots. The plan
       derives the largest transaction that keeps one entry per cycle and the
       rate above it.
     - ``+test=maxlen`` (the derived length and 1,024 records)
   * - 8
     - A gate from ``rst_n`` to ``upd_ready`` leaves
       889 - 25 - 444 - 470 = -50 ps. A ready registered from the port rises
       before the input register leaves reset, and the record accepted then
       is lost.
     - serious
     - Each ready output is a register driven by the reset of the logic
       behind it. The interface gives the cycles from release to the first
       transfer.
     - ``+test=resets`` (each reset alone in mid-traffic, a transfer offered
       in the first cycle after release), the four-state reset simulation
   * - 9
     - The port station of group 7 is 476 um from the ``clk`` pin. An RVT
       chain with root, one level and clock gates gives about 404 ps with
       derate, over 350 ps.
     - serious
     - SLVT root and trunk buffers and LVT branch and leaf buffers, budgeted
       stage by stage in the plan.
     - the clock tree measurement at each tree build
   * - 10
     - A throughput goal of 0.98 passes one lost cycle per 64-record
       transaction. The cell ceiling is twice the estimate. Insertion and skew
       have no goal in the sign-off command.
     - partly accepted
     - The goal is 0.99. The ceiling stays, because synthesis settings alone
       move the count by half, and ``N_INFLIGHT`` is set against about
       50,000 cells. Insertion and skew are measured by the project's script,
       which fails on a miss.
     - ``+test=workload`` (``FIGURE entries_per_cycle``), the cell count at
       first synthesis, the clock tree measurement
   * - S1
     - A short transaction closes while its last headers still wait behind
       the walk. Picked at once, the walk reads a stale header and follows a
       wrong chain.
     - serious
     - A transaction is ready only when no header-pool entry of its ID is
       waiting.
     - ``+test=review_cases``
   * - S2
     - A packet that looked up group 2 before a version change reaches group
       5 after it and sees half of a transaction.
     - serious
     - Packets carry the version they entered with, each stage keeps the
       previous image, and the chip sets ``FLIP_GAP`` to at least the
       pipeline's packet latency.
     - ``+test=review_cases`` (changes spaced by at least ``FLIP_GAP``)
   * - S3
     - T sits in the closed batch and U, issued later, rewrites T's entry in
       the open batch. U's undo entry holds T's bytes, so restoring U leaves
       them pending in the open batch's set, visible at its flip.
     - serious
     - Pending operations hold the whole entry and merge on arrival, and
       all transactions issued after T are reissued, and a new write
       replaces the restore in the same set.
     - ``+test=rollback``, ``+test=review_cases``, ``model/message.m``
   * - S4
     - A discarded transaction is not issued, and nothing returns its ID, tag
       and slots. Ingest stalls for good once they run out.
     - serious
     - Discarded transactions close, are picked without issuing, free their
       ID, retire at once and release tag and slots in arrival order.
     - ``+test=protocol``, ``+test=exhaust``
   * - S5
     - The skewed mapping was checked only for record patterns that repeat
       every 1 to 32 records. Other patterns can still make the
       group-ordered walk read one bank for many cycles in a row while ingest
       needs it.
     - serious
     - The bank is chosen at arrival by rotation per group, avoiding the
       walk's bank. Each bank has its own pointers, reclaimed by pointers
       stored at close.
     - ``+test=stride``
   * - S6
     - Tests that assume the checker keeps transactions in arrival order cannot
       see a dependency that the checker loses.
     - moderate
     - The specification lets a younger independent transaction pass an older
       one whose headers are pending, but not a dependent one.
     - ``+test=review_cases`` (a lost dependency gives wrong final data)
   * - S7
     - As in S3, but the reissued U's write to the entry is rejected. It gets
       no RESTORE, and the open batch's set ends with the restore that holds
       T's bytes, and they show at that batch's flip.
     - serious
     - Rejected writes get a RESTORE too, with the value the stage returned
       for them.
     - ``+test=rollback``, ``+test=review_cases``, ``model/message.m``

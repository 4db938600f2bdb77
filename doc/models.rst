==============================
Ivinghoe-TCU protocol models
==============================

Two Murphi models check the commit protocol before and beside the RTL. The
message model (``model/message.m``) follows operations, responses, version
changes and lookups between the unit and two stage groups that implement the
stage contract of the interface specification. The checker model
(``model/checker.m``) follows the dependency checker cycle by cycle, with its
tables, filter, matrices and the C0 to C2 pipeline. Both run at the smallest
size at which requests collide, and both are explored exhaustively by rumur.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time (2 threads)
     - Result
   * - ``model/message.m``
     - 3 transactions of 1 or 2 writes, 2 stage groups of one 2-byte entry,
       3 operations in flight, 1 packet
     - 18,929,068
     - 198 s
     - no error
   * - ``model/checker.m``
     - ``N_INFLIGHT`` = 2, 4 keys, 2 sets of 2 ways, 2 records per
       transaction, 1-bit stamps, filter halves of 4 bits
     - 4,938,260
     - 156 s
     - no error

The figures are those of ``make model THREADS=2`` on the models of commit
b3885a2. Run times are those of the verifier alone on the shared 15-core
machine, and the whole target takes 6 min 9 s with code generation and
compilation. The checker model had 4,632,492 states while it freed an ID's
column at the take edge.

Running the models
==================

You run both models with ``make -C model``. Each model is translated by
rumur into a C verifier, compiled with ``cc -O2 -mcx16 -pthread`` and run on
four threads. The target fails unless each verifier finishes and reports no
error. Logs and verifiers go to ``build/model``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make -C model``
     - checks both models
   * - ``make -C model faults``
     - applies each patch in ``tests/cases/model_faults`` to a copy of the
       models and expects the error that the patch names
   * - ``make -C model liveness``
     - checks that every transaction retires from every reachable state of
       the message model, at 2 transactions (255,051 states, 8 s)

Rumur has no option that undefines idle fields, so the models do it
themselves with ``undefine``. Every queue slot, pipeline register, pick,
offer, packet and undo entry that holds nothing is undefined, and rumur stops
with an error if a rule reads one. Deadlock detection runs in rumur's
``stuck`` mode, and each model adds its own deadlock invariant. Cover points
mark the cases that each model must reach, and rumur reports a cover point
that is never reached as an error.

Message model
=============

Contents
--------

The unit issues the writes of three transactions in pick order, which the
model takes as tag order. Each transaction has one or two writes, chosen when
it is first picked, each to one of the two stage groups with a mask of the low
or the high byte. Each byte of an entry holds the tag of its last writer. The
unit keeps the open and the closed batch, their ``ver`` bits, the outstanding
count per ``ver``, the outcome of every write and the undo entry of every
accepted write.

Operations pass through the trunk and responses through the return path in
issue order, with any delay, and at most three operations are between issue
and response. Each stage group keeps its visible image, the previous image,
and two pending sets that hold whole entries, and it answers exactly as the
interface specification's stage contract states. The stage may reject any
WRITE and accepts every RESTORE.

A rejected WRITE stops issue. When every response is back, the unit finds the
first rejected write in issue order, restores every accepted write of that
transaction and of all later ones, newest first, and requeues the later
transactions. A rejected transaction in the open batch either waits for its
batch to close before the reissue starts, or the reissue joins its batch.
The model lets both happen. The rejected transaction retires at its batch's
flip.

The flip decision toggles the version when the closed batch has no
outstanding response and no rollback is running. The change reaches both
groups at once. Because the version path is one register stage shorter than
the write path, the change may overtake the one operation issued in the cycle
before the decision, and never an operation issued after it. ``FLIP_GAP`` is
modelled by its purpose: the unit does not decide a flip while a packet of the
previous version is in flight.

One packet at a time enters group 0 with the version in force, reads the
group 0 image, and later reads group 1 with the version it carries, from the
visible or the previous image.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - a packet reads in both groups the image of the same committed prefix,
       also across a version change
     - packet rules
   * - each visible image equals the committed transactions applied in
       commit order
     - invariant, and at every version change
   * - no byte of a transaction that is not committed is ever visible
     - invariant
   * - transactions retire in pick order, and a flip never commits a write
       that is outstanding or rejected
     - flip rule
   * - an operation never reaches a stage after the flip of its own set, and
       a RESTORE never meets a pending set that holds no write of its entry
     - stage rule
   * - no response arrives that the unit's state does not expect, and no
       RESTORE is rejected
     - tracker rule
   * - while any transaction is not retired, some rule of the unit can move
     - invariant
   * - every transaction retires from every reachable state
     - liveness, 2 transactions

What it leaves out
------------------

The model has one entry per group and two groups, so tables, indices and the
other six groups are not in it. WRITE masks are single bytes, because full
masks triple the states. The staging slots, the checkpoints and stack of the
reverse walk and the descriptors are replaced by the newest-first choice of
the next write to restore. Discarded transactions, protocol errors, the fatal
halt after a rejected RESTORE, resets and register access are not modelled.
Pick order is fixed, so the checker's freedom to reorder independent
transactions is covered by the checker model and the testbench. The liveness
check runs at two transactions only, because at three it does not finish.

Checker model
=============

Contents
--------

The model holds every table of the checker at reduced size: the last-writer
table of 2 sets by 2 ways with key, writer ID and stamp, both halves of the
recency filter with their barrier vectors and the active half, the dependency
and age matrices, the allocated, closed and stamp bits of each ID, the C1 and
C2 pipeline registers, the bypass register of the last C1 write and insert,
and the pick register.

Keys 0 to 2 fall in set 0 and key 3 in set 1, so a third key in set 0 evicts a
row. Each key sets filter positions k and k + 1 of a 4-bit half, so keys 0 and
2 together make keys 1 and 3 hit falsely.

Each rule firing is one clock cycle. In it ingest sends one record or none,
the sequencer takes the presented pick or not, and the free list offers any
free ID for the next first record. A last record may leave header writes
queued, and the header pool releases them at any later cycle. The cycle
follows the plan's pipeline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - C0
     - read both ways of the key's set and the key's filter bits at the
       edge, before the writes made at that edge
   * - C1
     - bypass the previous lookup's table write and filter insert, compare
       keys, choose the hit way, else the first free or dead way, else the way
       with the older writer, write the row, test both filter halves, and
       insert an evicted live row into the active half and its barrier
   * - C2
     - merge the live writer and, on a filter hit, the barrier IDs into the
       transaction's row, masked by the allocated IDs and never the
       transaction's own ID, and close the transaction after its last lookup
   * - free
     - clear the allocation of the taken ID at the take edge, and its column
       of the dependency matrix and its barrier bits at the next edge, where
       a C2 merge wins over the clear. The ID is offered again only after
       that edge.
   * - pick
     - present the oldest ready ID in the pick register, where ready uses
       the IDs live in this cycle, so a dependent follows its writer in the
       next cycle

IDs are a scalarset, so rumur merges states that differ only by a renaming of
IDs.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - a pick never passes an older, unpicked transaction that wrote one of
       its keys
     - cycle rule, at every take
   * - a picked transaction is closed and has no header writes queued
     - cycle rule, at every take
   * - every dependency bit points to an older allocated transaction
     - invariant
   * - the oldest closed transaction without queued header writes waits only
       for older transactions that are still open or held
     - invariant (deadlock)
   * - the age matrix is a total order of the allocated IDs
     - invariant

The cover points show that the model reaches a writer picked while its
dependent is in C1, a live row evicted into the filter, a filter hit that adds
a dependency, both bypasses, and a younger transaction picked ahead of an
older one whose header writes are queued.

What it leaves out
------------------

The model has two IDs. With three, the exploration ran past 59 million states
in 25 minutes without finishing, and with three IDs and one record per
transaction past 40 million in 15 minutes. Age order among three or more
waiting transactions, barriers that hold three IDs and chains of three live
transactions are therefore not checked here. The hash, the 128 sets and the
512-bit halves are replaced by the fixed small hash above. The pick fields
(head slot, tag, discard and cause), the header pool's contents, reset and the
rate of one pick per cycle are not modelled.

Stamps are one bit wide, so a stale row whose writer ID has been reallocated
twice looks live again. The model finds no error with this, because every
record of a transaction is looked up before the next transaction gets an ID.
A stale row can then only name the looking transaction itself or an older one,
which costs a false dependency and never a deadlock. The stamp width only sets
how often this happens.

Counterexamples and decisions
=============================

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Counterexample
     - Decision
     - Kept as
   * - T, in the closed batch, writes the low byte of entry A and is rejected
       on another write. U, in the open batch, writes the high byte of A, and
       its undo entry holds T's byte. The rollback restores U's write into
       the open batch's set and T's into the closed batch's set. T's batch
       flips first, so the open batch's set now ends with the RESTORE that
       holds T's byte. U's reissued write merges onto it, or is rejected, and
       T's byte becomes visible at the open batch's flip. Neither a new write
       in the same set nor a RESTORE of the rejected write (design review,
       rows S3 and S7) removes it.
     - When T lies in the closed batch and the open batch already holds
       writes, each RESTORE of a closed-batch write is followed in the next
       issue cycle by a copy with the open batch's ``ver``. The last
       operation on the entry in the open batch's set then holds the entry as
       it was before T.
     - ``message_no_open_set_copy``
   * - A writer is picked in the cycle in which its dependent's lookup is in
       C1, and its ID goes at once to a younger transaction. Without the live
       mask, C2 sets the stale bit, which now names the younger transaction,
       and the two wait for each other (design review, row 1).
     - C2 masks the merged bits with the allocated IDs. A bit set on an ID
       in its take cycle is cleared with the ID's column at the next edge,
       before the ID can be offered again.
     - ``checker_no_live_mask``
   * - A lookup in C1 evicts a live row whose writer is picked in the same
       cycle. If the barrier insert wins over the free, the ID stays in the
       barrier, and a later filter hit makes a transaction depend on the
       younger holder of that ID.
     - A free beats a barrier insert at the same edge. The model inserts at
       the take edge and removes the ID from the barrier at the next edge,
       the edge at which the RTL's insert and free meet.
     - ``checker_barrier_insert_wins``
   * - A filter half whose barrier has just emptied is cleared at the edge at
       which an eviction inserts into it. If the clear also removes the
       insert, a later lookup of the evicted key misses, and a dependent
       transaction passes its writer while the writer's header writes are
       queued.
     - The clear comes from the registered empty barrier, and the insert at
       the same edge is kept.
     - ``checker_filter_clear_wins``

The planted faults below confirm rules that the plan already states.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Caught by
   * - ``message_restore_forward``
     - restore in forward issue order
     - visible image differs from the committed transactions (a transaction
       that writes one entry twice is rolled back)
   * - ``message_no_flip_gap``
     - flip while a packet of the previous version is in flight
     - packet in flight across two flips
   * - ``message_reissue_never_starts``
     - the reissue waits for a batch close that never releases it
     - invariant "unit can always move"
   * - ``message_no_open_set_copy``
     - no second RESTORE into the open batch's set
     - visible image differs from the committed transactions
   * - ``checker_no_live_mask``
     - C2 merges without the live mask
     - invariant "dependencies point to older transactions"
   * - ``checker_barrier_insert_wins``
     - barrier insert wins over a same-cycle free
     - invariant "dependencies point to older transactions"
   * - ``checker_filter_clear_wins``
     - a half's clear drops a same-edge insert
     - pick passes an older transaction that wrote one of its keys
   * - ``checker_early_close``
     - a transaction closes when its last record enters C0
     - pick passes an older transaction that wrote one of its keys
   * - ``checker_no_table_bypass``
     - C1 uses the rows read at the C0 edge without the bypass
     - pick passes an older transaction that wrote one of its keys
   * - ``checker_no_filter_bypass``
     - C1 uses the filter bits read at the C0 edge without the bypass
     - pick passes an older transaction that wrote one of its keys

Each patch begins with a note that it is a deliberate test bug and with the
error it must produce. All ten are caught (``make model-faults THREADS=2``,
commit b3885a2, 2 min 22 s).

Two variants of the message model were also run once by hand. A stage that
keeps WRITE masks and applies them at the flip, instead of merging on
arrival, passes (23,270,380 states), because the second RESTORE already
covers the bytes that merging on arrival was meant to cover. The stage
contract keeps the merge on arrival, which the testbench's stage model
implements. Giving rejected writes a RESTORE of the value that the stage
returned also passes (19,840,358 states), but without the second RESTORE it
fails at 449,740 states with the first counterexample above.

Rules the models fix
====================

The models depend on these rules, which the rest of the specification does not
state:

- A transaction counts as closed when its last lookup leaves C2. A close that
  ingest sends with the last record is held for the two pipeline cycles.
- In C1, a row is live when its writer ID is allocated with the same stamp,
  taken from the registered allocation. A writer taken in that cycle still
  counts there. C2 masks with the registered allocation as well, so a bit on
  an ID taken in that cycle is set and then cleared with the column.
- A taken ID's column and barrier bits clear one edge after the take, and the
  ID is offered again no earlier than the edge after that.
- The way chosen on a miss is the first free or dead way, then the way whose
  writer is older. When both live rows have the same writer, way 0 is evicted.
- Both filter halves are tested on every lookup, hit or miss. The active half
  moves to the other half whenever that half is all zero.
- The flip decision sees a rejected response no later than the decrement of
  the outstanding count, so a batch whose last response is a rejection never
  flips.
- The version change may reach the ports in the same cycle as the operation
  issued just before the decision, in either order.
- A transaction issued after a rejection in the open batch is reissued either
  into the rejected transaction's batch or into a new batch, and both are
  safe.
- Any free ID whose column has cleared may be offered, so the RTL's priority
  choice is one of the cases checked.

Testbench runs from the counterexamples
=======================================

Each counterexample above needs a run of the top-level testbench:

#. Second RESTORE, first form: T writes the low byte of entry A in group 0
   and an entry in group 1 that the stage rejects. U writes the high byte of
   A and follows T closely enough to be issued in the next batch before T's
   rejection returns. The stage rejects U's reissued write. Expected: A keeps
   its old value after both version changes, and T and U are both rejected.
#. Second RESTORE, second form: as the first, but U's write to A is accepted
   on reissue and reaches the stage after T's batch has flipped, because U has
   more writes in lower groups ahead of it than the round trip lasts.
   Expected: A shows U's high byte and its old low byte.
#. Reverse order: a transaction writes entry A twice with different masks
   and is rolled back by an earlier transaction's rejection. Expected: A
   keeps its old value.
#. ``FLIP_GAP``: with ``FLIP_GAP`` longer than the batch interval, version
   changes are at least ``FLIP_GAP`` cycles apart.
#. Live mask: a writer is picked in the cycle in which its dependent's lookup
   is in C1, and its ID is allocated again at once to a transaction that
   writes the same entry. Expected: no hang, and the final data in pick order.
#. Barrier and free: an eviction of a live row in the cycle its writer is
   picked, followed by a reuse of that ID and a filter hit on the evicted
   key. Expected: no hang.
#. Filter clear: an eviction into a half whose barrier has just emptied,
   with the writer's header writes still queued, then a lookup of the
   evicted key by a younger transaction. Expected: the younger transaction
   waits for the writer, and the final data shows the younger write.
#. Bypasses and close: a writer whose header writes are queued, followed in
   the next cycle by a one-record transaction on the same key (table bypass
   and close timing), and a transaction whose first record evicts the writer's
   key and whose second record looks that key up in the next cycle (filter
   bypass). Expected: the dependent transaction waits for its writer.

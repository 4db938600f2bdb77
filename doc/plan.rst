=========================
Ivinghoe-TCU design plan
=========================

Ivinghoe-TCU commits control-plane table updates to the eight stage groups of
one packet pipeline in a programmable switch. A transaction may write entries
in all eight stage groups, and a lookup sees all of it or none of it. The unit
is one flat ASAP7 block (level ``tcu``, top module ``tcu``) clocked at
1.125 GHz (889 ps), with about 50,000 standard cells and 16 SRAM macros. It
applies one entry per cycle, sustained.

This document is the specification of the unit's structure, pipeline,
clocking and floorplan, with the derivations of its main sizes and margins.
The ports, registers, record format and the contract that the stage groups
must meet are given in the Ivinghoe-TCU interface specification.

Operation
=========

A transaction arrives on the update stream as consecutive records, one write
each, and its last record carries the last flag. Ingest checks each record,
writes its entry to a staging slot and sends its key to the dependency
checker. Once the last record has been checked, the transaction waits until
all older transactions that wrote one of its entries have been picked for
issue. The commit sequencer then walks the transaction's records in
stage-group order, west to east, and issues one WRITE per cycle over a single
pipelined trunk to the eight stage-group ports. The trunk keeps issue order at
each port, so two writes to one entry reach its stage in transaction order.

Each stage answers each operation a fixed number of cycles later with an
accept bit and the entry as it was before. The sequencer writes that old entry
to the undo log at the slot of the write. Writes land in pending sets inside
the stages and become visible only when the version output changes. Issued
transactions are grouped in batches, and the version changes once per batch,
when all responses of the batch are back. One batch is written while the one
before it waits for its responses, which keeps the trunk busy between them.

When a stage rejects a write, the unit stops issuing, undoes the accepted
writes of the rejected transaction and of all transactions issued after it,
and issues those later transactions again. The rejected transaction retires
at its batch's version change with none of its writes visible.

The dependency checker follows the last-writer history and recency filter of
the commit unit in *Hardware Transactional Memory for GPU Architectures*
(section "KILO TM: Speculative Validation"), and the sequencer groups writes
by destination as in its section "Log Transfer".

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Modules
     - Contents
   * - Ingest
     - ``tcu_ingest``, ``tcu_slot_alloc``, ``tcu_header_pool``,
       ``tcu_reclaim``
     - input skid buffer at the west edge, record checks, discard mode, bank
       choice, header chaining and header pool, close, tag release and slot
       reclaim
   * - Staging
     - ``tcu_staging``
     - four banks, each a ``fakeram_256x128`` for entries and a
       ``fakeram_256x64`` for headers (1,024 slots)
   * - Descriptors
     - ``tcu_descriptors``
     - two ``fakeram7_64x28`` indexed by tag, A (written at close) and B
       (written at retirement), with port arbitration
   * - Dependency checker
     - ``tcu_checker``, ``tcu_recency_filter``, ``tcu_pick``
     - last-writer table in two ``fakeregfile_128x64``, 1,024-bit recency
       filter, dependency and age matrices, in-flight IDs, pick
   * - Commit sequencer
     - ``tcu_sequencer``, ``tcu_tracker``, ``tcu_rollback``
     - walk, issue list, batches, response tracker, flip, retirement,
       rollback and reissue
   * - Undo log
     - ``tcu_undo``
     - four ``fakeram_256x128``, one per staging bank
   * - Trunk
     - ``tcu_trunk``, ``tcu_port_station``
     - centre station, two quarter stations, eight port stations
   * - Registers
     - ``tcu_axi_lite``, ``tcu_regs``
     - AXI4-Lite slave on ``clk_axi``, configuration and counters on ``clk``
   * - Clocking and reset
     - ``tcu_clock_divider``, ``tcu_clock_gate``, ``tcu_reset_pipe``
     - divide-by-two gate for ``clk_axi``, the clock gate wrapper, reset
       retiming and distribution

Each SRAM is instantiated only in its wrapper (``tcu_ram_256x128``,
``tcu_ram_256x64``, ``tcu_regfile_128x64``, ``tcu_ram_64x28``). Each clock gate
is a ``tcu_clock_gate``, which wraps ``ICGx1_ASAP7_75t_R`` with its test enable
on ``scan_en``. No register has an asynchronous reset, because no ASAP7 scan
flop has one, and only control state is reset.

Staging
=======

A slot is 10 bits, the bank in bits 9:8 and the row in bits 7:0. Each bank is
a circular buffer of 256 rows with a write pointer and reclaim pointer
(9 bits each, the top bit marking the wrap). A record's entry and its header
sit at the same bank and row in the entry and header macros, and its undo
entry sits at the same bank and row of the undo log.

Bank choice
-----------

Ingest picks a bank for each record as it arrives. Each stage group g keeps
``last_bank[g]``, which persists across transactions. The preferred banks are
``last_bank[g]`` + 1, + 2, + 3 and + 0, modulo 4, in that order. A bank is
allowed when it is not full and is not the bank that the walk reads an entry
from at the coming edge. The slot allocator keeps its own register of the
banks that the walk leaves free (``walk_free_q``), loaded from the walk's
decision at the header read, so the choice starts from flops beside it. The
entry is written at once at the chosen bank's write pointer, and each entry
macro takes its write address from its own bank's pointer, so the choice
steers only the macro's enable. When no bank is allowed, the record waits in
the skid buffer.

The rotation puts successive records of one group in different banks. This
spreads the group-ordered walk over the banks for any record pattern and
leaves each header macro free for the header pool in most cycles. Entry
writes do not collide with the walk, because the walk's bank is excluded.
``last_bank[g]`` resets to g mod 4 rather than 0, so that the first
transaction after reset with one record in each group already spreads over
all four banks.

The free slot count in ``STATUS`` is the sum of the four banks' registered
occupancy and follows the pointers by three cycles. The register block keeps
its own copy of the count beside its read multiplexer, because the count
crosses the core from the slot allocator and the read data have only the one
core cycle from a ``clk`` edge to the ``clk_axi`` edge after it.

Header chain
------------

The header of a record holds its key and byte mask, the slot of the next
record in walk order and an end flag. Walk order is the records of group 0 in
arrival order, then those of group 1, and so on to group 7. The next slot of
a group's last record points to the first record of the next group that has
records, and the transaction's last record in walk order carries the end flag.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 63:48
     - zero
   * - 47
     - end
   * - 46:37
     - next slot
   * - 36:21
     - byte mask
   * - 20:18
     - group
   * - 17:15
     - table
   * - 14:0
     - index

Header writes are deferred, because a header is complete only when its next
slot is known. A staged record reaches the header pool one cycle after its
entry is written, through a register stage that keeps the bank choice off the
pool's paths. The header pool (``tcu_header_pool``) has one tail entry per
group and six shared entries, each tagged with its transaction's in-flight ID.
A group's tail holds the latest record of that group. When the next record of
the group arrives, the old tail moves to a shared entry with its next slot
pointing to the new record. At close, each tail takes the first slot of the
next nonempty group, or the end flag, and is written from the tail entry
itself. A tail that still waits when a record of its group arrives from the
next transaction moves to a shared entry unchanged. A record is staged only
when at least two shared entries are free at the start of its cycle, one for
the insert already under way and one for its own. The pool makes this test a
cycle ahead on the next state of its shared entries and keeps the result in a
register, so the input buffer's staging decision starts from a flop and not
from the pool's arbitration. The test gives up the cycles in which exactly one
entry is free and no insert is under way.

Each bank has two write offers in registers, filled from the pool with tails
ahead of shared entries. The header macros then see flop outputs, and the
walk's late claim on a header port only decides whether the offer at the head
is written. A shared entry held back by a stream of tails also holds back its
own transaction, so tag release and then ingest stop, and the entry is
written.

A transaction is ready for issue only when it is closed, no pool entry,
offer or record in the pool's input register of its ID is waiting and its
dependencies are clear. This keeps the walk
from reading a header that is still in the pool.

Close and reclaim
-----------------

At close, ingest writes descriptor A of the tag (head slot, record count less
one, group mask) and passes the ID, head slot, tag, discard flag and cause to
the checker. The tag joins a 64-entry queue of closed tags in arrival order,
and the four banks' write pointers are stored in one of eight pointer marks.
When the sequencer retires a tag, ingest marks it retired. The oldest tag is
released once it has retired, and a mark is applied to the reclaim pointers
once every transaction that it covers has been released. A tag is in flight
from its first record to its release. Because release follows arrival order,
a tag can stay in flight after its retirement until all older transactions
have retired.

Eight marks cost far fewer flops than a set of four 9-bit pointers for each
of 64 tags. When eight marks wait, a close moves the newest mark forward
instead of taking a new one, so those slots come back with the next
transaction's. Only short transactions, which hold few slots, can keep eight
marks waiting.

A discarded transaction (see the interface specification, section "Protocol
errors") is closed with the discard flag and whatever it had staged. It goes
through the checker and sequencer like any other transaction and returns
its ID, tag and slots in order.

Dependency checker
==================

The key of a write is its group, table and index (21 bits). Each of the two
ways of the last-writer table holds 128 rows of valid bit, key, writer ID,
writer sequence stamp (4 bits), writer allocation number (8 bits) and the
key's two filter positions. A row is live while its writer ID is allocated
with the same stamp. An ID is allocated at a transaction's first record, with
its stamp incremented, and freed when the sequencer takes the transaction's
pick. Because the trunk keeps issue order, a dependent transaction needs only
to be picked after its writer, not to wait for the writer's responses.

The checker takes one record per cycle without stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - C0
     - Hash the key to a set (7 bits) and two filter positions (8 bits each).
       Present the set to the read ports of both ways.
   * - C1
     - Rows arrive, with a bypass from the previous record's write when it
       wrote the same set. Compare keys. Pick the hit way, else a free or dead
       way, else evict the way whose writer has the older allocation number.
       Write the new row with this ID, stamp and allocation number. Test the
       recency filter, with a bypass of the previous record's insert.
   * - C2
     - Insert an evicted live row into the filter's active half and add its
       writer to that half's barrier. Merge the dependency bits (the hit
       row's live writer and, on a filter hit, the IDs of that half's
       barrier) into the transaction's row of the dependency matrix, masked
       by the allocated IDs.

The lookup, tag compare and update are one cycle (C1) with one bypass, so
back-to-back records that hit one set cost no bubble.

The recency filter has two halves of 512 bits. Each half is two banks of
256 bits, one for each filter position, so a position selects among 256 bits.
A key's positions are parity hashes of the key under fixed masks, which with
the set hash have full rank over the key, so keys that share a set still
spread over the filter. A half hits when both of the key's bits are set. Each
half has a barrier vector of the writer IDs inserted into it. A freed ID
leaves both barriers, and a half whose barrier is empty is cleared. Inserts go
to the active half, and the halves swap when the other half is clear.

The age matrix sets ``older[i][j]`` when j is allocated while i is
allocated. ID i is ready when it is allocated, closed (after the C2 of its
last lookup), has no pool entry waiting and has no dependency bit on an
allocated ID other than the presented pick. The pick is the oldest ready ID,
presented in a register with its head slot, tag, discard flag and cause. The
pick must sustain one one-record transaction per cycle, including a chain in
which each transaction depends on the one before, where the dependent is
picked in the cycle after its writer.

Each dependency points to an older transaction, so the oldest waiting
transaction is always ready and the checker cannot deadlock. The ready rule
lets a younger independent transaction pass one whose header writes are still
pending, but not a dependent one. Order between transactions that share an
entry therefore rests on the checker alone.

The RTL makes the following choices, each for the reason given.

- Eviction compares the 8-bit allocation numbers stored in the two rows, so
  C1 needs no lookup in the age matrix. Two live writers more than 128
  allocations apart are compared the wrong way round, which costs only a less
  useful eviction.
- The presented pick is held until the sequencer takes it, so that the
  sequencer can take it in any later cycle when its queue has room. The
  candidates for the next pick are computed both for a take and for none, so
  that a dependent of the presented pick can be presented in the cycle after
  it is taken.
- A freed ID's column of the dependency matrix clears in the cycle after the
  take, and the C2 merge is masked by the allocated IDs, which drop the ID in
  that cycle too. A bit set on the ID in the take cycle is therefore cleared
  before the ID can be offered again, and the pick ignores it meanwhile. The
  checker model frees the ID with the same timing.
- Both ways of the last-writer table are swept to invalid rows in the 128
  cycles after reset, because the macros hold arbitrary data at power-on. No
  ID is offered during the sweep.
- The dependency matrix has no flops on its diagonal, so a transaction never
  depends on itself.

The checker model fixed three rules that the RTL follows. A close that ingest
sends with the last record is held until that record's lookup leaves C2. A
free wins over a barrier insert of the same ID in the same cycle. An insert
into a half survives a clear of that half at the same edge.

Commit sequencer
================

Walk and issue
--------------

The sequencer takes picks into a queue of two. The walk reads the header of
slot s at one edge and the entry of s at the next. The next slot comes from
the header output, a one-cycle loop through the header macros. While the walk
is on the record with the end flag, the next header read is the head slot of
the next pick, and back-to-back transactions issue without a bubble. Each
walked record becomes one WRITE operation with its group, table, index, mask
and data, and the ``ver`` bit of the open batch. The issue list, a circular
list of 64 tags in issue order, records batch boundaries.

The SRAM's address setup leaves the walk little of the cycle, so every walk
address except the chain's comes from registers through a few gates. A jump
(the head of the pick queue, the reissue head or the rollback engine's next
slot) is one AND-OR of registers: the rollback engine computes its offered
slot and valid bit a cycle ahead, and the sequencer selects among the three
with its own register copy of the state decode and of the halt
(``jump_source_q``, ``walk_halt_q``), loaded from the next state. Each header
bank resolves the jump against its own header write first, and the chain
(the header output of the cycle) steers only the last mux and the bank
select. The staging banks decode the chain themselves from each header
macro's read data, with only the registered half of the decision
(``walk_follow``, the follow flag and the halt) from the sequencer. The end
flag, next bank and next row of each macro become one candidate per target
bank before the data of the two header stacks meet across the centre
channel, so the merge is the last OR ahead of the address mux. The sequencer
decodes the same chain from the merged data for its own registers. Each staging bank registers the walk's entry read for itself, a
select and a row loaded at the header read, so an entry macro's address pins
see a 2:1 mux of registers beside the macro. The copies differ in function
from the registers that they repeat (one-hot, complemented or loaded under
their own bank's enable), because synthesis merges equal registers and
ignores a ``keep`` attribute in the RTL.

Batches and flip
----------------

When no closed batch is waiting, the open batch's ``ver`` is the complement of
the version in force. When one is waiting, it equals the version in force. A
batch closes at a transaction boundary once the previous batch has flipped.
At most one closed batch therefore waits.

The response tracker is a delay line of valid, ``ver``, kind, slot and issue
position for each operation, tapped at the round trip (4 + ``RTN_LATENCY`` + 3
cycles from the entry read). It keeps an outstanding count for each value of
``ver``. Each WRITE response, accepted or rejected, writes ``rtn_data`` to the
undo log at the write's slot, and its accept bit enters a 32-bit window of
recent WRITE outcomes.

The version register toggles when the closed batch has no outstanding
response, no rollback is draining or restoring and ``FLIP_GAP`` cycles have
passed since the last flip. A RESTORE counts as outstanding only from the op
register on, so a flip also waits until no RESTORE is still in the walk
stages.

After a flip, the batch's transactions retire one per cycle. Each retirement
writes descriptor B of the tag (outcome, cause, group, batch number) and
reports the tag to ingest. The batch number is that of the batch's version
change, counted from 1 after ``rst_n``. The sequencer takes a discarded
transaction's pick in the first cycle without another retirement and issues
nothing for it. The ID is freed at the take, B is written with the
protocol-error outcome and the number of version changes made so far, and the
transaction retires.

Rollback and reissue
--------------------

A WRITE answered with ``ok`` low starts a rollback. The sequencer stops
issuing, drops the operations still in its walk stages and waits for all
outstanding responses. It then undoes, in reverse issue order, every accepted
write of the rejected transaction T and of each transaction issued after it.
Each RESTORE carries the ``ver`` of the write it undoes, the entry that the
stage returned for that write (read from the undo log) and a full mask.
Writes that a stage rejected changed nothing and get no RESTORE. The window
of WRITE outcomes tells them apart, and 32 entries cover them, because every
rejected write lies within one round trip of the first.

When T lies in the closed batch and the open batch already holds writes, each
RESTORE of a closed-batch write is followed in the next issue cycle by a copy
with the same entry and data and the open batch's ``ver``. A RESTORE in the
open batch's set was computed over T's bytes, because the undone open-batch
write merged onto T's pending value. If T's batch flips before the reissue
reaches the stage, a reissued write merges onto that value, and a reissued
write that is rejected again leaves it as the last operation in the set. The
copy leaves both pending sets ending with the entry as it was before T,
whatever the order of the later flips, reissues and rejections. The message
model found this case (see the Ivinghoe-TCU protocol models, section
"Counterexamples and decisions").

Reverse order inside a transaction uses checkpoints. The sequencer walks the
chain forward and saves every 32nd slot. For each segment from the last to the
first, it walks the segment forward pushing its slots into a 32-deep stack
and then pops the stack. A rollback of a 1,024-record transaction therefore
takes about three walks of it, which is acceptable because rollbacks are rare.
A transaction that was only partly issued when issue stopped is restored up to
its last issued write. The head slots of the transactions issued after T come
from descriptor A, read through the descriptor unit's arbitration.

Every transaction issued after T is then issued again, in its original order,
into the open batch, including one whose write was also rejected. When T lies
in the closed batch, that batch is cut after T and flips without them. When
T lies in the open batch, they follow T's RESTOREs in that batch. T retires
at its batch's flip with the rejection outcome. A reissued write that is
rejected again starts a new rollback. A rejection answered while the unit is
already draining starts none, because its transaction is restored and
reissued anyway.

A RESTORE answered with ``ok`` low is fatal. The sequencer stops the walk,
loads nothing more into the op register, takes no picks and decides no more
flips, and the registers set the fatal status and raise ``stat_irq`` until
``rst_n``. Operations already between the op register and the ports still
reach the ports.

Trunk
=====

The trunk carries one operation per cycle from the op register at the centre
through the centre station, a quarter station and a port station to each
port. All eight port stations receive each operation, and the one whose group
matches drives it while the other seven drive idle. Each port station keeps
a delay line of issued operations tapped at ``RTN_LATENCY`` and gates
its return to zero in other cycles, which lets the return merge be an OR
tree.
The wide station registers are clocked through ``tcu_clock_gate``, enabled
only when an operation is moving.

Each path has the same number of register stages to all ports, and all
eight ports see an operation and a version change in the same cycle. A path's
latency is counted from the cycle in which the read address (or the flip
decision) is at the macro (or the version register) input to the cycle in
which the port shows the result, which is one more than the number of
registers after the macro or the version register.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Path
     - Registers after the source
     - Cycles
     - Limit
   * - Entry read to ``wr_data``
     - op register, centre, quarter, port station
     - 5
     - 6
   * - Header read to ``wr_op``, ``wr_table``, ``wr_index``, ``wr_mask``
       and ``wr_ver``
     - the walk's entry-stage register (``entry_index_q`` and the other
       header fields), op register, centre, quarter, port station
     - 6
     - 6
   * - Version to port
     - centre, quarter, port station
     - 4
     - 5
   * - Return to tracker
     - port station, quarter, centre
     - 3
     - none
   * - Round trip
     - 4 out, ``RTN_LATENCY`` at the stage, 3 back
     - 9 to 22
     - none

``scripts/check_latency.py`` counts these stages on the final netlist, for
every bit of every port, and fails on a count over the limit or on two ports
or two groups that differ. The header path meets the limit with no cycle to
spare, so the trunk must not gain a stage on it.

Each hop between stations spans less than
100 um (centre to quarter station is a quarter of the width, about 95 um, and
a quarter station to its farthest port station three sixteenths, about
71 um), about 45 ps of buffered wire in the 889 ps cycle. The first hop
starts at the macro's clock-to-output time, 218 ps in the typical-only model
and 240 ps with the 10% derate that the constraints apply to typical-only
views. SRAM paths are
estimates until a slow view exists.

The write path is one cycle longer than the version path. A write issued after
a flip decision therefore reaches the ports after that flip. This is what
keeps the next batch's writes out of the pending set that the flip applies.

Sizes and margins
=================

The figures below are derived from the structure above. The cycle counts
that they use come from the RTL and from traces of the testbench (a Verilator
build run with ``+trace``, which prints the cycle of each accepted record,
each operation on the ports and each version change). The testbench runs
measure the rates, and the derived figures agree with them.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Figure
     - Value
     - Source
   * - a, last record accepted to the transaction's first write on the port
     - 14 to 21 cycles
     - ``tcu_header_pool``, traces of ``rollback`` (one record) and of the
       20-record transaction below, idle unit
   * - Last write on the port to the version change at the ports, when the
       previous batch has flipped
     - ``RTN_LATENCY`` + 8
     - trace of ``max_length`` (12 cycles at 4), batch interval in
       ``short_transactions`` (23 cycles at 15)
   * - b, last write on the port to the first record accepted into the freed
       slots
     - ``RTN_LATENCY`` + 11
     - trace of ``max_length`` (15 cycles at 4)
   * - Records held in the input buffer without a slot
     - 2
     - ``tcu_ingest``
   * - ``N_INFLIGHT``
     - 16
     - first synthesis, below

On an idle unit, a is 14 cycles for a transaction whose records all lie in
one group. It grows when the last records of several groups share a staging
bank, because each group's last header is written only at close, through
that bank's header macro, and the transaction is ready only when none of its
headers waits. Right after ``rst_n``, a 20-record transaction with 4, 3, 2,
1, 4, 3, 2 and 1 records in groups 0 to 7 has all eight last records in
bank 0, and a is 21 cycles. Eight records in groups 0 to 7 in turn give 15
right after ``rst_n``, and 21 right after that 20-record transaction, which
leaves the rotation of every group at bank 0.

Largest transaction at one entry per cycle
------------------------------------------

Assume back-to-back transactions of L records arriving one per cycle. A
transaction is staged whole before it issues and holds its slots from
arrival until its tag is released. If its first record is accepted in cycle
0, its first write is on the port at L - 1 + a, its last write at
2L - 2 + a, and its slots take a new record at 2L - 2 + a + b. All records
accepted until then, less the two in the input buffer, need a slot, so the
rate holds when

    2L - 4 + a + b <= 1,024, that is L <= (1,028 - a - b) / 2.

.. list-table::
   :header-rows: 1

   * - ``RTN_LATENCY``
     - b
     - Largest L at one entry per cycle (a = 21)
   * - 4
     - 15
     - 496
   * - 15
     - 26
     - 490

The bank choice keeps the four banks within a few slots of each other, and
any imbalance lowers the figure by about half of it. Above the limit, a
transaction stages only 1,026 - L records before the previous one frees its
slots, and the first writes of two transactions lie 3L - 1,028 + a + b
cycles apart. The rate is then L / (3L - 1,028 + a + b), which at
``RTN_LATENCY`` 4 and a = 21 is 0.74 at 600 records, 0.57 at 800 and 0.49
at 1,024. The ``max_length`` run, whose 1,024-record transactions have
a = 15, shows 2,074 cycles between their first writes, the period that the
formula gives for that a. It reports 0.661 entries per cycle over a window
of two transactions with one gap between them.

Tags for one-record transactions
--------------------------------

Assume one-record transactions, one per cycle, with 64 tags used round
robin, ``RTN_LATENCY`` 15 and ``FLIP_GAP`` from 0 to 23. A batch closes only
when the previous batch flips, and the version then changes every 22 or 23
cycles, so a ``FLIP_GAP`` in this range holds a change back by one cycle at
most. A write early in the open batch therefore waits for the previous
batch's flip, which closes its own batch, and then for its own batch's
responses. Its version change comes up to 45 cycles after the write is on the
port, about 2 × (``RTN_LATENCY`` + 8), and up to 66 cycles after the record
is accepted. After the flip the batch's transactions retire one per cycle,
and their tags are released in arrival order 0 to 30 cycles after the version
change. A tag is therefore in flight for up to 68 cycles from acceptance
while it comes round again after 64, and the record that reuses it sometimes
waits. The rate for these transactions is 0.998 to 1.000 entries per cycle. A
``FLIP_GAP`` longer than the batch interval lengthens each tag's life by about
twice the difference, and the rate falls to about 0.93 at ``FLIP_GAP`` 28 and
0.85 at 32.

These figures come from ``scripts/tag_probe.py`` at commit 3285402. It runs
the testbench on the RTL with 3,000 such transactions for each ``FLIP_GAP``
and each of 8 key sets, and prints the worst figures for each ``FLIP_GAP``.
The longer gaps were run with ``--gaps 24,28,32``.

In-flight IDs
-------------

An ID is held from a transaction's first record until the sequencer takes its
pick, which in an idle unit the RTL does 6 cycles after the last record is
staged. At
one record per cycle, one-record transactions hold about 7 IDs, and long ones
few. More are held only while transactions wait for ordering, for example
behind a long walk, and the rate holds while at most ``N_INFLIGHT`` of them
wait.

``N_INFLIGHT`` is a parameter of ``tcu`` (range 16 to 48). It sets the size of
the checker's matrices, about N x N dependency bits, N(N - 1)/2 age bits and
25 bits of per-ID state. These come to an estimated 800 flops at 16, 2,400 at
32 and 4,700 at 48, with logic of the same order. The value was to be chosen
at the first synthesis as the one that brings the cell count nearest 50,000.

The first synthesis of the whole block (``flow/synth.tcl``, ASAP7 SS corner,
LVT cells) gave the figures below, recorded at the commit "Set
N_INFLIGHT to 16". At 16, the lowest accepted value, the count comes nearest
50,000, and ``N_INFLIGHT`` is fixed at 16. The flop counts differ by 1,639,
against the 1,600 estimated above. The ``workload`` run still gives 0.999
entries per cycle at 16.

.. list-table::
   :header-rows: 1

   * - ``N_INFLIGHT``
     - Cells
     - Flops
     - Area, macros included (um2)
   * - 32
     - 67,726
     - 13,162
     - 23,075
   * - 16
     - 58,162
     - 11,523
     - 21,866

The area is the synthesis report's, in which the 16 macros count 14,460 um2
from their Liberty views, against 14,782 um2 of LEF outline. At 16 the
standard cells therefore take 7,406 um2, without the 23 clock gates, which
the report does not size.

Clocks
======

``clk`` arrives from the chip's spine at the southwest corner. ``clk_axi`` is
``clk`` divided by two inside the block. A flop in ``tcu_clock_divider``
toggles every cycle and drives the enable of a ``tcu_clock_gate``, and the
gate's output is ``clk_axi`` (a generated clock on the gate's output pin, edges
1, 2 and 5 of ``clk``). The two clocks are synchronous and all paths between
them are timed. ``axi_phase`` is the enable register, high in the core cycle
that ends with a rising edge of ``clk_axi``. The enable keeps toggling while
the core is in reset, so that the AXI4-Lite slave keeps its clock. It is
cleared in the last cycle before the core leaves reset, which fixes the phase
after release. This can stretch one ``clk_axi`` period and never shortens
one.

Clock distribution
------------------

The registers lie in two regions: a column west of the macro row, beside the
input pins, and a band about 39 um tall north of the macros across the whole
width. About 1,500 more sit in the channels between macro columns, and the
SRAM clock pins are on the macros' edges next to the band or in those
channels. The clock pin is at the south end of the west edge, so the
distribution is a trunk that follows the registers: from the pin east along
the south edge to the middle of the column, north up the column to the mean
height of the band's registers, and east along the band. The trunk's
repeaters are placed at fixed distances along that route, and the taps hang on
it through ribs. ``flow/clock_tree.tcl`` finds the route from the core, the
macros and the sinks, so a wider macro row or a few more registers move it
without a change to the script.

.. list-table::
   :header-rows: 1
   :widths: 16 22 36 26

   * - Level
     - Cell
     - Placed
     - Drives
   * - Pin buffer
     - ``BUFx16f`` SLVT
     - at the clock pin's corner of the core
     - the first stretch of trunk
   * - Trunk repeater
     - ``BUFx16f`` SLVT
     - every 80 um along the route
     - the next stretch, and the ribs beside it
   * - Rib
     - ``BUFx16f`` SLVT
     - beside a repeater, on its output
     - up to three taps along the stretch
   * - Gate rib
     - ``BUFx16f`` SLVT
     - beside a repeater, on its input
     - the stretch's clock gates
   * - Far gate feed
     - ``BUFx16f`` SLVT, twice
     - beside the repeater before, on its input, and at the gates' centre
       on the trunk's line
     - the clock gates that lie farther than 40 um east of their stretch's
       repeater
   * - Tap
     - ``BUFx16f`` SLVT
     - on the route, nearest its group's centre
     - the leaf buffers of its group
   * - Leaf
     - ``BUFx12f`` SLVT
     - by the tree builder, clusters at most 40 um across
     - registers, or one SRAM clock pin

The sinks of ``clk`` are cut into groups of about 300, first as strips of equal
count along the route and then refined to the sinks nearest each group's
centre, which gives the channels between macros groups of their own. The tree
builder builds each group's tree below its tap (``clock_tree_synthesis
-clk_nets`` with the tap nets and every clock gate's output), and the root and
branch level that it puts between the tap and the leaf buffers are then
removed, because the tap already drives the whole group. Clock gates are not
among a tap's sinks: a gate there makes the tree builder split the tap into a
tree for gates and one for registers, a level deeper.

Stage delays
------------

The stage delays below are taken from the SS tables (0.63 V, 100 C) and the
wire values of the kit's extraction rules: M6 has 11.9 ohm/um and M7
12.5 ohm/um, and at double spacing between M5 and M7 an M6 wire has
0.174 fF/um (0.185 fF/um for M7). Each wire is taken as its resistance
driving half its own capacitance and the whole load at its far end, which
overstates the delay of a stretch whose loads are spread along it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage, ``BUFx16f`` SLVT unless named
     - Cell (ps)
     - Wire (ps)
     - Stage (ps)
   * - Trunk repeater, 80 um of M6, the next repeater and one rib
     - 28
     - 11
     - 39
   * - The same with three taps on the stretch instead of a rib
     - 33
     - 18
     - 51
   * - Rib, 30 um and four taps
     - 27
     - 4
     - 31
   * - Tap, 60 um and twelve leaf buffers
     - 31
     - 24
     - 55
   * - Leaf ``BUFx12f``, 25 um and thirty register clock pins
     - 33
     - 6
     - 39

An unloaded repeater every 80 um costs about 49 ps per 100 um, close to the
optimum of this buffer on M6 (about 43 ps per 100 um at 100 to 120 um, where
the slew reaches 40 to 50 ps). Taps on the trunk itself would cost about
64 ps per 100 um, so they hang on ribs. A ``BUFx24`` is slower at these loads
and a ``BUFx12f`` has the same input, so the trunk uses the ``BUFx16f``.

Insertion
---------

The east end of the band sets the insertion: its tap is about 430 um along
the route from the pin, and 500 um (Manhattan) separates the pin from the
farthest register.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage, ``clk`` pin to the eastmost registers
     - Estimate (ps)
     - Sum (ps)
   * - Pin buffer and four trunk repeaters, 400 um
     - 193
     - 193
   * - Rib to the eastmost tap
     - 31
     - 224
   * - Tap
     - 55
     - 279
   * - Leaf buffer
     - 39
     - 318
   * - With 5% derate
     -
     - 334

Measured at SS on the global routes of the tree of commit 7dbe6b4, derate
included, the trunk on M6 and M7 reaches the inputs of repeaters 1, 2 and 3
at 42, 77 and 116 ps, about 37 ps a stretch against the 39 ps above. The
eastern taps' registers arrive at 286 to 328 ps. A gated branch below its
gate (the gate, the tree builder's root and a leaf) takes about 115 ps, and
the gated registers of the eastern port stations arrive at 328 to 362 ps.

Every other rib, and then every other tap, is padded to the latest rib with
``BUFx2`` SLVT repeaters in front of its buffer (about 16 ps each at SS), as
many as bring the mean arrival of its registers nearest the latest rib's.
The latest rib is judged by its arrival less the repeaters already in front
of it, so a rib padded on the placement estimate that turns out latest on the
global routes loses its padding. The padding is done on the placement
estimate and again on the global routes. Taps whose group lies at the end of
a long branch into a channel come out later than the ribs' target and are
not padded.

A gated branch (the ``ICGx1`` gate, the tree builder's root below it and a
leaf level) is about 110 ps deep, about one trunk stage more than a rib, a tap
and a leaf. The gate rib of each stretch therefore takes its clock from the
input of the stretch's repeater, and it is padded like a tap, counting the
registers behind its gates. The port stations at the east end lie up to
125 um east of the last repeater, too far for that rib to reach them in
time, so gates more than 40 um east of their stretch's repeater are fed from
a second gate rib of the stretch before, through a repeater on the trunk's
line at their centre. Each gate is then moved, within 40 um, to the tree
point whose arrival best balances its registers against the ungated
registers' mean, first on the placement estimate and again on the global
routes. The point's net must have its driver within 40 um too, and the trunk
and ribs are never used, so that no net collects gates from far along it.
``clk_axi`` is one such gated branch, in the column near the pin, so its
insertion is that of ``clk`` and well within 420 ps.

Skew budget
-----------

.. list-table::
   :header-rows: 1

   * - Source of skew
     - Budget (ps)
   * - Padding, half a repeater on each side of the target
     - 16
   * - Leaves of one tap (wire from the tap and leaf loads)
     - 30
   * - Gated against ungated branches
     - 20
   * - SRAM clock pins on leaf buffers of their own
     - 10
   * - Total, against 80
     - 76

Registers on port paths (the west input registers, the AXI4-Lite registers
and the eight port stations) must lie within 30 ps of their mean arrival,
because the port budgets count from that mean.

Trunk wires
-----------

The trunk and rib nets, a few tens, get a non-default rule of double spacing
(0.064 um) at the minimum width on M6 and M7. Double width cannot be used: the
kit's deck forbids M6 and M7 wires whose width is an even multiple of the
minimum (M6.W.3, M7.W.3), and the LEF's width table allows 0.032 um and then
0.16 um. A 0.16 um trunk stopped global routing (GRT-0229) once the trunk was
held to M6 and M7. Note that the global routes' parasitic estimate takes every
wire at its layer's minimum-width values in any case.

The router gives its clock layer range to every clock net that drives no
register pin, about 150 nets here beside the trunk (the taps, the padding
chains and the gated trees' roots). With M6 and M7 for all of them the first
global route did not leave its overflow passes, and with the flow's range of
M4 to M7 the trunk went to M4 and M5 (about 20 ohm/um). The stage therefore
routes the design with the flow's range, then routes the trunk, its ribs and
the far gate feeds alone on M6 and M7 in a session of its own, because the
router keeps a list of nets to route for the rest of a session, and pads the
tree again on the routes that result in a third session. Those repeaters
change trunk and rib nets, so that pass routes with the trunk's range. In the
tree of commit 7dbe6b4, 17 of the 18 nets lie on M6 and M7, and one rib,
whose rule the router dropped for congestion (GRT-0273), on M4 and M5. Note
that the trunk's routes do not count the other nets' tracks, and the other
nets' routes do not count the trunk's, which the detailed router must
resolve.

Tree as built
-------------

``flow/clock_tree.tcl`` builds the distribution in these steps.

1. The SRAM clock pins are disconnected, so that the tree builder does not
   put them on a tree of their own.
2. The sinks are grouped, the route found, and the pin buffer, trunk
   repeaters, ribs, gate ribs and taps placed, with each group moved to its
   tap and each clock gate to its stretch's gate rib.
3. The tree builder builds below the taps and the gates, and moves each gate
   to the centre of its registers. Its levels above the leaves of each tap
   are removed.
4. Gates far east of their stretch get a feed from the stretch before.
5. Ribs, then taps and gate ribs, are padded, and each clock gate is moved
   to balance its branch.
6. Each SRAM clock pin gets a leaf buffer of its own, fed from the input of
   the nearest leaf buffer that drives only registers, because a macro clock
   pin loads 25 fF.
7. The tree is legalized, the trunk's rule assigned, and the design routed
   globally. In a second session the trunk, ribs and far gate feeds are
   routed alone on M6 and M7, and in a third, ribs, taps and gate ribs are
   padded again and the gates moved again on the global routes' arrivals,
   and the changed nets routed again.

``scripts/check_clocks.tcl`` measures insertion (the latest arrival at a
register or macro clock pin, 5% late derate included) and skew (latest less
earliest) for each clock and over both, at one corner per session, on
extracted parasitics or on a stage's global routes, and fails when a figure is
over its limit. The port registers' distance from their mean is measured by
the sign-off command's clock check.

The figures below were measured on the third full pass (flow of commit
f5e9021, tree of commit 7dbe6b4, RTL of commit 0c45a21): on the clock tree
stage's global routes (``make check-clocks-tree``), on the global route
stage's routes, and on the final database's SPEF (``make check-clocks``, the
sign-off command's clocks check for clock slew and the port registers). The
run is recorded in the third full pass run record.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 48

   * - Clock figure
     - Limit
     - Budget or estimate
     - Measured
   * - ``clk`` insertion, largest
     - 350 ps
     - 334 ps, estimate above with derate
     - 347.6 ps at SS on the tree stage's routes, 346.9 ps on the global
       route stage's; 325.7 ps at SS and 236.3 ps at FF on the final SPEF
   * - ``clk_axi`` insertion, largest
     - 420 ps
     - that of ``clk``
     - 298.0 ps and 299.4 ps at SS; 283.7 ps at SS on the final SPEF
   * - Skew over both clocks
     - 80 ps
     - 76 ps, budget above
     - 65.2 ps at SS and 69.8 ps at FF on the tree stage's routes, 61.2 ps
       and 76.8 ps on the global route stage's; 58.4 ps at SS and 72.3 ps at FF on the final SPEF
   * - Clock slew at a register pin, largest
     - 60 ps at TT
     - leaf loads of about 30 pins
     - 113.8 ps at TT on the routed database before the ECO, at 43 pins of
       five leaves below tap 19 whose buffers lay up to 27 um from their
       registers; 37.8 ps at TT after the ECO (flow's report), and met in the sign-off command's clocks check
   * - Port registers from their mean
     - 44.45 ps (5% of the period)
     - half the skew budget
     - 45.1 ps at SS on the routed database before the ECO, at the return
       registers of port station 7; met at every corner after the ECO (sign-off command's clocks check);
       on the tenth release attempt 37.1 ps at SS, 37.0 ps at TT and 39.3 ps at FF after the trim stage of
       commit ce6e89d
   * - SLVT share of cells
     - 35%
     - a few hundred clock buffers
     - 1.5% (1,045 of 68,093 logic cells) on the final database

The tree stage moves every leaf buffer that lies more than 10 um from the
centre of its registers there before it legalizes the tree. On the release
run's database the tree builder had left 27 such buffers, up to 36 um away,
and their registers' clock slew broke the 60 ps limit at TT once routed
(release run record). The ECO stage mends the two clock misses that the routed database showed:
it moves a leaf buffer to the centre of its registers where their clock slew
exceeds 50 ps at TT, and makes the clock gate above registers more than
38 ps after the mean one size larger (the return gate of port station 7, an
ICGx1, became an ICGx2).

On the fourth release attempt (commit 6f5a426) the final SPEF gave 84.2 ps
at TT at 4 of 11,746 register pins, and sign-off's clocks check failed. The
leaf (``clkbuf_4_9__f_clknet_tap_19``) drove four registers beside it and
four 22.6 um away, and the ECO's move to the centre of all eight was undone
by the legalizer, which put the buffer back in its own sites. From commit
128efe6 the ECO splits a slow leaf whose loads lie in two groups more than
10 um apart along one axis: a copy of its buffer, on the same input net,
drives the far group from that group's centre, and the stage reports how far
legalization took each buffer. On a copy of that routed database the split
leaf's pins read 8.3 to 14.5 ps at TT on the placement estimate; the split
has not been routed. The same run's final SPEF gave ``clk`` insertion 259.8
to 329.0 ps at SS and 166.3 to 238.3 ps at FF, and skew over both clocks
69.2 ps at SS and 74.2 ps at FF (``make check-clocks``).

On the seventh release attempt (commit 8cf6129) sign-off's clocks check
failed on port skew: the return registers of port station 6 came 46.2 ps
after the mean clock arrival at SS (limit 44.45 ps). The root buffer below
that station's return gate drove 16 leaf buffers spread over 47 um, and on
the final SPEF at TT its wire to the farthest leaf added 24.7 ps with a
78.5 ps slew, against 4.7 ps at station 5, whose leaves lie within 24 um.
From commit b105d97 the ECO's clock pass also moves the leaf buffers of a
gated subtree above registers more than 38 ps after the mean halfway toward
the subtree's root buffer, where a leaf lies more than 10 um from it: the
root net then spans about half as much, and each moved leaf's own net, which
a BUFx16f drives to about nine registers, grows by as much. On a copy of that
attempt's routed database the pass moved 32 leaf buffers of the return
subtrees of port stations 5, 6 and 7 by 5.7 to 13.6 um, and legalization
put them 0.1 to 7.4 um from those places. On the eighth release attempt,
which ran that commit, the first whole-block ECO route read station 6's
latest return register 8.4 ps earlier at TT than the seventh attempt's
final database, and station 5's 8.6 ps later: station 5's root net, whose
leaves had moved 5.9 to 7.3 um, was routed over 62.9 um instead of 45.6 um
(release attempt record, section "Eighth attempt"). From the next commit
the pass pulls only a subtree whose farthest leaf lies more than 20 um from
its root; on the same copy of the seventh attempt's routed database that
was station 6's alone (27 um; station 5's 14.6 um, station 7's 19.4 um).

On the tenth release attempt (commit 79f4725) the ECO's clock pass left
station 6's return registers 45.9 ps after the mean at FF. Their clock
reaches the station's return gate, an ``ICGx2_ASAP7_75t_R``, over a gate
feed whose wire adds 33.7 ps at FF, and every buffer on the path is already
an SLVT ``BUFx16f``. From commit ce6e89d the trim stage, which runs on the
routed wires after the ECO, gives the gate above the farthest port register
the next faster threshold flavour (R to L, L to SL) while a port register
lies more than 40 ps from the mean at SS or FF. The flavours share one
layout, so no wire changes. On that attempt's database it made station 6's
return gate SL and station 7's operation and return gates L, and sign-off
then read the port registers at most 39.3 ps from the mean, at FF (release
attempt record, section "Tenth attempt, port registers").

Repair margins
==============

Every repair before routing works on estimated wires, and the route then
moves each endpoint's slack. The margins below are taken from that movement,
measured on the third full pass (flow of commit 59e54a3): each register data
pin's and output's slack was written on the global route stage's database
with its estimate and on the detailed route's database with its extracted
SPEF (``scripts/endpoint_slack.tcl``) and compared endpoint by endpoint
(``scripts/endpoint_shift.py``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Shift, global route to extracted route
     - Worst 200 at global route
     - Worst 200 after routing
   * - Setup at SS, mean
     - +16.6 ps
     - -5.7 ps
   * - Setup at SS, 5th percentile
     - -6.9 ps
     - -40.5 ps
   * - Setup at SS, largest loss
     - -37.8 ps
     - -43.6 ps
   * - Hold at FF, 5th percentile
     - -4.2 ps
     - -8.6 ps
   * - Hold at FF, largest loss
     - -9.5 ps
     - -18.7 ps

A hold margin of 20 ps, the largest loss among the worst 200 after routing,
was tried on the tree stage first: 11,612 endpoints at FF (8,253 of them scan
inputs, whose links inside one clock leaf hold 10 to 20 ps) fell under it,
and the repair added 16,480 hold buffers against 6,638 with 10 ps, without
reaching the margin. The margin is therefore taken from the endpoints near
it, those under 15 ps at global route (1,371, of which 968 scan inputs).

Outside the header pool the route gains setup slack, and the clock arrivals
fall by 18.3 ps on average (standard deviation 2.9 ps) because the tree's
wires are estimated at the platform's clock resistance, so launch and
capture move together. The losses over 20 ps are all in the header pool (958
endpoints, among them every one of the 64 worst that lost that much). On its
worst path (``g_shared[0].valid_q`` to ``g_offer[3].row_q[0][3]``) the clock
terms moved by 1 ps and the data path grew by 41.6 ps, mostly on two nets
that routed with 38% and 12% more load than their estimate (the
``AOI221x1`` output went from 77.4 to 99.1 ps at 226 ps of slew).

The repairs on estimated wires (placement, tree and global route) therefore
time the data paths into the header pool's registers at a late derate of 1.10
in place of the constraints' 1.05. With it, the worst header-pool path read
-38.8 ps on the global routes, against -37.8 ps extracted. Sign-off and the
ECO, which read extracted wires, keep the constraints' derate.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Margin
     - Value
     - Reason
   * - Setup, placement to global route
     - 10 ps
     - covers the 5th percentile of the worst endpoints' loss (-6.9 ps);
       the header pool's larger loss is in its derate
   * - Hold, tree and global route
     - 12 ps
     - the largest loss among the endpoints within 15 ps at global route
       (-11.5 ps, at SRAM write-data pins; -8.6 ps at register data pins,
       -7.3 ps at scan inputs)
   * - Header pool late derate, estimated wires
     - 1.10
     - 20 to 43 ps lost on data paths of about 850 ps
   * - Setup, ECO
     - 5 ps
     - the ECO's new and changed nets are timed on placement estimates
       until its incremental route
   * - Hold, ECO
     - 10 ps
     - left hold met at every corner on the third full pass (+5.3 ps)
   * - When the ECO repairs
     - a miss
     - a corner whose routed wires meet every limit (setup, hold, slew,
       capacitance) is not repaired, so no route follows; the ECO margins
       apply only to a corner that misses (from commit ca5fc4e)
   * - Setup at SS, first repair
     - threshold swaps
     - a swap keeps the cell's footprint, place and nets, so its wires can
       stay and no route follows; the other repairs run only where setup,
       hold, slew or capacitance still miss after it. One session finds the
       swaps inside an incremental global route and writes them to a list,
       and the next makes them on the database before any timing, because
       the end of an incremental global route destroys the wires of the
       nets on a swapped cell (14 swaps left 32 nets to route on commit
       6f5a426's routed database), and the resizer's swaps outside one
       crashed in the global router's database callback. On the whole-block
       route of commit 6f5a426's ECO, read on a scratch copy, 14 swaps took
       SS setup from -3.9 ps to +6.5 ps with no net left without its wires
       (from commit 6f5a426, in two sessions from the commit after it)
   * - Hold at FF in the ECO
     - a hold miss
     - hold is repaired only where it misses, not for margin alone where
       only slew misses; on commit ca5fc4e's routed database the margin
       repair added 120 cells with hold met at +1.8 ps (from commit 6f5a426)
   * - Slew and capacitance
     - 20% (5% in the ECO)
     - routed slews reached 359.4 ps at SS against 320 ps (12% over) on
       nets that the repair had left under the limit
   * - Wire length
     - 100 um
     - see below

The wire-length limit keeps a wire's own contribution to slew below a fifth
of the 320 ps limit. A distributed RC line of length L adds about
1.1 r c L\ :sup:`2` of slew. With the estimate's signal wire (32.3 ohm/um
and 0.173 fF/um, so r c = 0.0056 ps/um\ :sup:`2`) this gives 64 ps at
102 um, so nets longer than 100 um get a repeater. The longest station hop is
under 100 um, so the trunk keeps its one register per hop. On the third full
pass the placement buffer ``place10769`` (``BUFx3``) drove a 106 um net to
359.4 ps at SS.

Slew and capacitance are repaired at SS and at FF, in the global route stage
and in the ECO. Both repairs lift the case analysis on ``scan_en`` so that
its nets are judged as sign-off judges them.

Resets
======

``rst_n`` is synchronous to ``clk``. It is retimed by two flops and
distributed with one further register stage per unit. The port-station
registers of all eight ports take their reset from one tree stage, which
makes the version outputs fall in the same cycle. Ingest and the AXI4-Lite
slave lower their ready outputs from the first retimed stage, before the core
enters reset, so that they accept no record or transfer that the reset would
lose. ``s_axi_aresetn``
is synchronous to ``clk_axi``, is retimed by one flop on ``clk_axi`` and
resets only the AXI4-Lite slave's state.

``upd_ready`` and the AXI4-Lite ready outputs are registers that are low while
the logic behind them is in reset. After ``rst_n`` ends, the checker sweeps
its last-writer table for 128 cycles and offers no in-flight ID meanwhile, so
ingest takes two records into its input buffer and stages none until the
sweep ends. The behaviour seen at the ports and the cycle counts are in the
interface specification, section "Resets".

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - ``scan_en``
     - ``scan_mode``
     - ``clk`` period
   * - functional
     - ``func``
     - 0
     - 0
     - 889 ps
   * - scan shift
     - ``shift``
     - 1
     - 1
     - 4 ns

In shift mode ``scan_en`` opens all clock gates, the divider's gate included,
so all registers shift on ``clk`` and ``clk_axi`` is not a separate clock.
The design has full scan over 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``). The SRAMs are not on the chains. The scan ports exist in
the RTL, with ``scan_out`` tied low there. The flow replaces every flop by its
scan twin after the power grid and stitches the chains by location after
detailed placement (``flow/stitch.tcl``).

The flops are sorted from south to north and cut into 16 bands of equal
count, and the southmost band goes to the southmost pair of scan ports. A
chain runs east along the lower half of its band and returns west along the
upper half, so that both of its ends lie near its ports on the west edge.
Each chain ends on a flop with a synchronous reset, so that ``scan_out`` is
known once ``rst_n`` has been applied in functional mode, and no chain ends
on the retiming flop behind ``rst_n`` or ``s_axi_aresetn``. Every scan input
and output has a buffer beside its pin. The last flop of each chain drives
its scan output through a second buffer beside the flop, so that the flop's
functional loads see no long wire, and the port buffer drives only the short
wire to the pin. The block's Liberty model leaves out the wire between an
output and its driver, and with the flop's buffer alone driving up to 43 ps
of wire to the pin, the model's ``scan_out`` arcs were up to 10 ps off flat
timing.

The scan enable is distributed from its pin buffer on the west edge east
along the port-station band (``flow/scan_enable.tcl``), and the script builds
the tree down to leaf buffers, so that no enable pin hangs on a net that a
repair sized on the placement estimate. One ``BUFx6f`` per port station,
placed at the centre of that station's scan flops, drives the next station's
buffer and a ``BUFx12f`` root beside it. The root drives the station's leaf
buffers (``BUFx4f``), each driving at most 24 enable pins of one compact
group (halved across the longer side until small enough) and placed at their
centre. A station's output registers to its stage group are named after
their ports (``sg7_wr_data`` and the rest of the group's outputs) and belong
to that station. The block's other enable pins are grouped under 512 leaf
buffers the same way, and ``repair_design`` builds only the tree from the
pin buffer to those leaves. Both modes hold the enable constant, so
neither times its delay. That delay matters when the enable changes between
shift and capture, so ``scripts/check_scan_enable.tcl`` times every path from
``scan_en`` at SS and FF on the routed database, in the shift mode with the
case analysis lifted, and gives the window after a ``clk`` edge in which the
chip may change the enable (integration notes, section "Scan"). Buffers and nets are named apart
(``scan_en_buffer_<n>`` on ``scan_en_station_<n>``, and so on): with one name
for both, the netlist declared the name twice, which both simulators refuse,
and the SPEF's nodes of the net read as pins of the buffer.

The enable nets need this because the repair judges them on the estimate,
while one of them was extracted with twice the estimate's resistance per
unit of capacitance (382 against 186 ohm per fF), and the ECO's repair did
not act on the slew misses that this gave on three routed databases (the run
record "Release attempts", section "Three attempts at the slew class"). At detailed
placement the worst enable slew at FF reads 203.1 ps on the estimate and
375.4 ps with twice its resistance (264.2 and 504.4 ps with station buffers
alone); the 34 pins still over 320 ps in the second reading are at port
station 7's operand gate and the easternmost block leaves.

Once the clock tree is built, the repair stage (``flow/cts.tcl``) relinks
each half band so that the flops of one clock leaf follow each other, leaves
in the order of their mean position, and keeps each chain's first and last
flop. A link inside one leaf sees almost no skew and needs no hold buffer,
so this cuts the links across leaves from about 5,000 to about 1,700 for 11%
more scan wire (the record of the hold repair).

The ASAP7 scan flop has only an inverted output, so each flop inverts the
shifted bit. A chain of odd length delivers the complement of what was shifted
in.

.. list-table::
   :header-rows: 1

   * - Scan figure
     - Value
   * - Scan flops
     - 11,683
   * - Chain length
     - 730 flops (13 chains), 731 flops (3 chains)
   * - One load at 250 MHz
     - 731 cycles, 2.92 us
   * - Scan wire between flops (Manhattan estimate)
     - 27,700 um (stitch stage log)

After shift mode, apply both resets as at power-on.

Floorplan
=========

Outline
-------

The outline is a rectangle three times as wide as tall, sized for a starting
utilization of 50%, counting both cells and macros. With A the standard-cell
area after scan insertion and M the macro area,

    core area = (A + M) / 0.5, height = sqrt(core area / 3), width = 3 x height.

The height is rounded up to whole rows (0.27 um) and the width to whole sites
(0.054 um). The margins on the west and east edges are three times those on
the south and north, so the die keeps the 3:1 aspect.

M comes from the macros' LEF sizes.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,235.84
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - 2,808.96
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - 561.79
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 2
     - 175.56
   * - Total
     - all macros
     - 16
     - 14,782.15

A is the figure that synthesis with scan gives, and RTL freeze fixes it and
the outline with it. The floorplan stage counts each flop at the area of its
scan twin (``SDFHx1`` for ``DFFHQNx1``) and the 23 clock gates at their LEF
size.

RTL freeze
----------

The RTL was frozen at commit d66842a and changed after the freeze at
commits 742475d and a662427, because the walk's address paths into the
staging macros missed setup on the first full pass and on the rebuilt clock
tree's global routes. The change put the walk's addresses on registers
beside the macros (see section "Walk and issue") and kept the function and
every cycle count at the ports. Commit 0aa42fd followed, because the input
buffer's enable, the chain loop and the status read missed on the global
routes of commit a662427. It registers the header pool's room (section
"Header chain"), decodes the chain at each header bank (section "Walk and
issue") and copies the free slot count beside the register read multiplexer
(section "Bank choice"). Only the count in ``STATUS`` moves, by one cycle.
The run record "Walk address paths into the staging macros" in ``runs/``
gives the reports behind both changes. The figures below are those of the
synthesis and floorplan stages of commit 0aa42fd (``make place`` from
synthesis), beside those of commit a662427 and the first freeze. A later RTL change needs a
reason from a report, a review finding or a failing test, and is recorded
with it in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Commit 0aa42fd
     - Commit a662427
     - Commit d66842a
   * - ``N_INFLIGHT``
     - 16
     - 16
     - 16
   * - Cells after synthesis, the 16 macros included
     - 58,226
     - 57,926
     - 58,271
   * - Flops
     - 11,744
     - 11,732
     - 11,683
   * - Synthesized area, standard cells and macros (um2)
     - 21,920 (7,460 of standard cells)
     - 21,898 (7,438 of standard cells)
     - 21,893 (7,433 of standard cells)
   * - Cell area after scan, A (um2)
     - 8,316
     - 8,293
     - 8,285
   * - Core at 50%, width by height (um)
     - 372.65 by 124.20 (46,284 um2, 49.9% used)
     - the same (49.9% used)
     - the same (49.8% used)
   * - Die, with the margins above (um)
     - 385.61 by 128.52
     - the same
     - the same

The synthesis report counts the 16 macros at their Liberty area, 14,460 um2
in all, and the standard cells take the rest. An earlier version of this
table subtracted the macros' LEF area (14,782 um2) instead and gave
7,111 um2. The outline did not move, because A grew by 8 um2 and then by
23 um2, and the core is rounded to whole rows and sites.

Sizes in this section that depend on the width, and the clock distances
derived from them, are quoted at an earlier estimate of 9,000 um2 for A,
which gives a core of 377.7 by 125.9 um. The frozen outline is about 1.3%
smaller in each dimension, so those sizes are slightly conservative.

Macro row
---------

The macros stand in one row on the south edge, flush with the core edge, in
data-flow order. Ingest, the checker and the registers lie west of the row,
beside their pins. From west to east the row holds the following columns.

.. list-table::
   :header-rows: 1
   :widths: 6 54 20 20

   * - Column
     - Macros
     - Width (um)
     - Orientation
   * - 1
     - descriptors A and B and last-writer ways 0 and 1, stacked
       (79.2 um tall)
     - 14.63
     - R0
   * - 2, 3
     - undo banks 0 and 1
     - 2 x 16.72
     - MY
   * - 4
     - staging entries, bank 0
     - 16.72
     - MY
   * - 5
     - staging headers, banks 0 and 1, stacked
     - 16.72
     - MY
   * - 6
     - staging entries, bank 1
     - 16.72
     - MY
   * - channel
     - centre channel, no macros
     - about 13
     - none
   * - 7
     - staging entries, bank 2
     - 16.72
     - R0
   * - 8
     - staging headers, banks 2 and 3, stacked
     - 16.72
     - R0
   * - 9
     - staging entries, bank 3
     - 16.72
     - R0
   * - 10, 11
     - undo banks 2 and 3, spread to the core's east edge
     - 2 x 16.72
     - R0

The macros' pins are all on their left edge (M4). The staging and undo
macros west of the centre are mirrored (MY) so that their pins face the
centre channel, and those east of it are not. Column 1 is not mirrored,
because its users, the checker and ingest, lie west of it. The macros take
181.8 um of the width, which fits for any cell area because the width cannot
fall below 297.8 um (A = 0). The staging cluster is centred on the core's
centre. Leave room in front of each pin edge for the hold buffers that the
macro inputs need.

Channels between macros are 8.64 um wide, and the centre channel 12.96 um.
Each 256x128 macro has 258 signal pins along its pin edge, one every 0.33 um,
and their wires leave the channel on M3, M5 and M7, which give about 60
vertical tracks per micron besides the supply straps. The wires of one edge
therefore need about 4 um of the channel, and the rest holds the hold
buffers in front of the pins.

The two east undo banks are spread so that bank 3 is flush with the core's
east edge, and the two channels in front of them are equal (39.47 um at the
frozen outline). With the row ending at undo bank 3 and 8.64 um channels, the
east 62 um of the core held no macro and, after placement, almost no cells,
because no logic there has a reason to be near the east edge. The placed
database of the first full pass gives the following picture.

.. list-table::
   :header-rows: 1

   * - Region (20 um bins of cell area over bin area)
     - Cell density
     - Worst drop on VDD, first full pass grid
   * - West of the macro row (x below 45 um), ingest, checker, registers
     - up to 52%
     - 12 to 30 mV
   * - North band over the staging cluster (y above 100 um)
     - 42% to 53%
     - 13 to 20 mV
   * - East of x = 320 um, below the north band
     - 0%
     - under 10 mV

Global routing of that pass used 22.5% of the tracks without overflow, so no
channel is short of routes. Two layouts of the row were placed with the
frozen netlist through detailed placement, with the grid of section "Supply
grid".

.. list-table::
   :header-rows: 1

   * - Row
     - Global placement WNS, TNS
     - Detailed placement WNS, TNS
     - West of the row (20 um bins)
   * - staging cluster centred, east undo banks spread to the edge (kept)
     - -8.5 ps, -0.3 ns
     - -3.7 ps, -36.8 ps
     - 38 um wide, up to 51%
   * - whole row shifted east until undo bank 3 meets the edge
     - -81.0 ps, -12.4 ns
     - -2.5 ps, -14.6 ps
     - 100 um wide, 40% to 52%

Shifting the row gives ingest and the checker 100 um of width instead of
38 um, but the placer fills it at the same density, so the west draws as
much current per area as before, and the north-east corner stays empty in
both layouts. It would also move the centre station 62 um east of the core's
centre, and the hop from it to the west quarter station would grow from
95 um to about 155 um, against the 100 um that the trunk's stages assume.
The row therefore stays centred with the east undo banks spread, which costs
no timing and gives undo banks 2 and 3 room for their hold buffers, and the
supply grid is sized for the density of the west (see section "Supply
grid").

The centre channel holds the walk's next-address logic, the op register and
the trunk's centre station, and the rest of the sequencer sits north of the
staging macros. The chain walk's loop runs from a header output to the next
header address in one cycle. The pin edges of the two header stacks are
33.4 um plus the channel's width apart, and the channel is therefore kept
narrow.

North of the row, a band (about 42 um high at the estimate) holds the eight
port stations under their ports and the two quarter stations at a quarter and
three quarters of the width.

Pins
----

The eight stage-group ports are on the north edge in pipeline order, group 0
westmost, each centred in its eighth of the width. Their 2,360 pins (295 a
port) are on M5 and M7 at a mean pitch of width / 2,360, 0.160 um at the
estimate. Split between the two layers, each pin has about 0.32 um of its
layer, 6.7 tracks of M5 or 5 of M7. The update stream, AXI4-Lite, clock,
resets, status and scan (410 pins) are on the west edge on M4 and M6, at a
mean pitch of 0.31 um, with ``clk`` at its south end.

Trunk and power
---------------

The trunk runs east and west on M6 over the macros, whose obstructions stop at
M4, and drops to the port stations on M5 and M7. Signals use M1 to M7.

The supply grid is described in section "Supply grid". Its IR analysis
assumes the power below, and the cells' share comes from the workload run's
activity on the routed netlist.

.. list-table::
   :header-rows: 1

   * - Power and IR figure
     - Value
   * - Static IR drop limit, each rail
     - 3%, 21.0 mV at the typical corner (0.70 V) where the check computes it
   * - SRAM power assumed in the IR analysis
     - 36 mW (8 x 3 mW and 8 x 1.5 mW)
   * - Total power of the first full pass on the workload
     - 134 mW at 889 ps (whole ``signoff run --record``, flow of commit
       d6e1b43)

Supply grid
===========

The grid takes the supply from the chip's bumps down to every cell rail and
SRAM pin. Each via joins two adjacent layers, except the one-cut stack from
the rails to M5, and each layer's straps cross the next layer's straps. The
block's supply pins are its M9 straps. The chip's bump plan that feeds them
is stated in the Ivinghoe-TCU integration notes, section "Bump plan", and
the IR analysis assumes it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch of each net (um)
     - Share of the layer's tracks
   * - M1, M2
     - rails on every row boundary, joined along their length
     - 0.018
     - 0.54
     - the cells' rails
   * - M5
     - VDD and VSS pairs, vertical; over the two descriptor macros wider
       pairs of their own
     - 0.12 (0.312 over the descriptors)
     - 5.4 (1.08 over the descriptors)
     - 7% (64% over the descriptors)
   * - M6
     - pairs, horizontal; over the descriptors one pair for every second
       pin pair
     - 0.288
     - 5.4 (1.536 over the descriptors)
     - 14% (44% over the descriptors)
   * - M7
     - risers, pairs, vertical
     - 0.416
     - 5.4
     - 18%
   * - M8
     - chip grid, horizontal, the two nets evenly interleaved
     - 1.6
     - 10.8
     - 30%
   * - M9
     - chip grid and block pins, vertical, evenly interleaved
     - 1.6
     - 10.8
     - 30%

.. list-table::
   :header-rows: 1

   * - Connection
     - Cuts at each crossing
   * - M2 rail to M5 strap, through M3 and M4 shapes the rail's width
     - V2 3, V3 2, V4 2
   * - SRAM M4 pin to M5
     - V4 2 (held to two, see below)
   * - M5 to M6
     - V5 2 (bars 0.288 um long)
   * - M6 to M7, cut pitch 0.078 um
     - V6 20 (4 by 5)
   * - M7 to M8, cut pitch 0.078 um
     - V7 105 (21 by 5)
   * - M8 to M9, cut pitch 0.114 um
     - V8 196 (14 by 14)

The cut pitches from V6 up keep 45 nm between cuts, as the DRC deck wants,
and pdngen's default arrays do not. The M7 risers replace the stacked vias
from M5 to M8 of the first full pass, whose 1.6 um landing shapes on M6 and
M7 broke the deck's M6 width and V7 enclosure rules.

IR budget
---------

The sign-off IR check computes static drop at the typical corner (0.70 V),
so the limit of 3% per rail is 21.0 mV. It is shared along the path from a
bump to a cell as in the table below. The estimates take each strap as a
line that collects a uniform current from the strip it serves and delivers it
to the straps above at both ends of each span, which drops r·J·W·L²/8 (r the
strap's resistance per micron, J the current per area, W the strip's width,
L the span). Sheet resistances are those that the sign-off check uses: the
ASAP7 platform's RC settings for M1 to M7 (1.27, 0.83, 0.65, 0.49, 0.46, 0.38
and 0.40 ohm a square) and 0.40 ohm a square for M8 and M9, per cut 17.2 ohm
for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7 and 6.3 for V8. The
extraction rules of the platform give M8 and M9 slightly less (about 0.34 and
0.36 ohm a square), so the budget is on the safe side there.

The first full pass drew 134 mW at 0.70 V, 191 mA on each rail, or
4.1 uA/um2 over the core. The densest 20 um bins in the west hold 1.7 times
the core's mean cell area, so the grid below the chip grid is sized for
J = 10 uA/um2, and the chip grid for 6 uA/um2 over a bump's 43.2 um cell.

.. list-table::
   :header-rows: 1
   :widths: 36 40 12 12

   * - Part of the path
     - Estimate
     - Estimate (mV)
     - Budget (mV)
   * - Bump pad to M9 and the M8 and M9 mesh
     - 11 mA a bump; mesh of 2.7 ohm a square in each direction, fed along
       16 um of strap
     - 6.3
     - 7.7
   * - M8 span between M9 crossings
     - 0.25 ohm/um, W = L = 10.8 um
     - 0.4
     - included above
   * - V7, M7 riser, V6
     - riser 0.96 ohm/um, W = 5.4 um, L = 10.8 um; 0.58 mA through 105
       cuts, 0.29 mA through 20
     - 0.9
     - 5.6
   * - M6 strap between risers
     - 1.32 ohm/um, W = L = 5.4 um
     - 0.3
     - included above
   * - V5
     - 0.29 mA through 2 cuts
     - 1.7
     - included above
   * - M5 strap between M6 straps
     - 3.86 ohm/um, W = L = 5.4 um
     - 0.8
     - 4.2
   * - Rail stack V2 to V4 and the rails
     - 29 uA through 20 ohm; M1 and M2 together 27.9 ohm/um, W = 0.54 um,
       L = 5.4 um
     - 1.1
     - included above
   * - SRAM pins, in place of the two rows above: M4 pin, V4 and the M5 and
       M6 straps over the macro
     - descriptor macro, 2.1 mA in 88 um2, drawn at the middle of its pins
     - 3
     - 4.2
   * - Margin
     -
     -
     - 3.5
   * - Total, cells (SRAMs)
     -
     - 11.5 (12.6)
     - 21.0

The sign-off check draws each macro's current at the middle of its M4 pins,
so the few cuts near the middle of each pin carry most of it. The descriptor
macros (``fakeram7_64x28``, 1.5 mW in 88 um2, 24 uA/um2) therefore have M5
straps 0.312 um wide every 1.08 um across their pins and M6 straps over
every second pin pair, which lift the current to M6 within a micron. The
cuts from the pins to those straps are held to two at each crossing,
because pdngen draws a wider array's M4 shape as tall as the pin (96 nm),
an even multiple of the 24 nm minimum that the deck's M4.W.3 rule forbids.
A descriptor is 6 um tall, so one of the two nets has no M8 strap over it,
and its current climbs the risers for up to 4 um; risers every 5.4 um share
it between two or three of them. The last-writer ways (1.5 mW in 281 um2)
and the large SRAMs (3 mW or 1.5 mW in 702 to 1,404 um2) draw a third of
the descriptors' density or less and use the core's M5 straps over them.

Measured drop
-------------

The sign-off IR check needs extracted parasitics for its power figure, so it
cannot run on a placed database (it stops with "extraction found no routed
net"). The grid was therefore judged by building it into a copy of the
routed database of the first full pass (flow of commit d6e1b43, with that
pass's cells, signal wires and earlier macro row) and running
``signoff run signoff/tcu.toml --only ir`` on it, at that pass's 134 mW. The
figures below are from the grid of commit e5d2530, and
``runs/supply-grid.rst`` records the variants before it.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Worst drop (limit 3%, 21.0 mV)
     - 2.30%, 16.1 mV
     - 2.36%, 16.5 mV
   * - Worst place
     - last-writer way 1 (descriptors 13.7 mV)
     - last-writer way 1 (descriptor A 16.1 mV)
   * - Standard cells, median and largest
     - 2.5 mV, 12.3 mV
     - 2.2 mV, 11.5 mV

The cells stay near the budget's estimate of 11.5 mV at their largest (a
``BUFx16f`` of the clock tree in the west half) and far under it at the
median. The SRAMs exceed the estimate of 12.6 mV by about 4 mV, because the
check draws each macro's current at the middle of its pins and the
descriptors' risers carry it up to 4 um to the M8 strap of the other net.
All of it lies within the 21.0 mV limit. The check has not yet run on the
new floorplan, which needs a routed database.

Protocol models
===============

The ordering and replay rules of the commit protocol are model-checked in
Murphi at the smallest size at which requests collide. The message-level model
(``model/message.m``) covers the operations, responses and version changes
with the stage's visible image and pending sets, and any message that a state
does not expect is an error. The checker model (``model/checker.m``) covers the
C0 to C2 pipeline cycle by cycle with its tables, the live mask, the filter
barriers and the freeing of IDs after the take. Both check ownership, data, order and
deadlock. ``make -C model`` runs them outside CI, and ``make -C model faults``
checks that each of the ten planted faults in ``tests/cases/model_faults`` is
caught. The Ivinghoe-TCU protocol models give the details.

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 10 12 24

   * - Model
     - Size
     - States
     - Time (2 threads)
     - Result
     - Left out
   * - ``model/message.m``
     - 3 transactions of 1 or 2 writes, 2 stage groups of one 2-byte entry,
       3 operations in flight, 1 packet
     - 18,929,068
     - 198 s
     - no error
     - tables, indices and six groups, full masks, staging and the reverse
       walk's checkpoints, descriptors, protocol errors, the fatal halt,
       resets, registers, reordering by the checker, liveness above 2
       transactions
   * - ``model/checker.m``
     - ``N_INFLIGHT`` = 2, 4 keys, 2 sets of 2 ways, 2 records per
       transaction, 1-bit stamps, filter halves of 4 bits
     - 4,938,260
     - 156 s
     - no error
     - a third ID (age order among three, barriers of three), the real hash
       and sizes, the pick fields, header pool contents, reset, the rate of
       one pick per cycle

The message model found the rollback case that the copies of closed-batch
RESTOREs close. The checker model fixed the three rules listed in section
"Dependency checker". The ten planted faults are all caught.

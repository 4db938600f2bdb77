=====================================
Ivinghoe-TCU interface specification
=====================================

You send table updates to Ivinghoe-TCU as transactions on the update stream.
The unit writes them to the eight stage groups of its packet pipeline over the
stage-group ports, and a lookup sees all of a transaction or none of it. You
configure the unit and read its status, counters and the outcome of each
transaction over AXI4-Lite. This document gives everything that can be seen at
the ports and registers, and the contract that the chip's stage groups must
meet.

Ports
=====

All ports are synchronous. ``clk`` is the core clock (889 ps), and ``clk_axi``
is ``clk`` divided by two inside the unit (see `Clocks`_). In the tables, g is
the stage group, 0 to 7.

.. list-table:: Clock, reset and status
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - none
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``clk_axi``
     - AXI4-Lite reset, active low
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - high in the core cycle that ends with a rising edge of ``clk_axi``
   * - ``stat_busy``
     - out
     - 1
     - ``clk``
     - ``STATUS.busy``
   * - ``stat_irq``
     - out
     - 1
     - ``clk``
     - interrupt, high while fatal or while an enabled interrupt bit is set

.. list-table:: Update stream
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``upd_valid``
     - in
     - 1
     - ``clk``
     - a record is offered
   * - ``upd_ready``
     - out
     - 1
     - ``clk``
     - the unit accepts a record (a register)
   * - ``upd_data``
     - in
     - 256
     - ``clk``
     - the record (see `Records`_)

.. list-table:: AXI4-Lite slave (12-bit address, 32-bit data)
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - write address handshake
   * - ``s_axi_awaddr``, ``s_axi_awprot``
     - in
     - 12, 3
     - ``clk_axi``
     - write address, protection (ignored)
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``clk_axi``
     - write data, byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``clk_axi``
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``clk_axi``
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - read address handshake
   * - ``s_axi_araddr``, ``s_axi_arprot``
     - in
     - 12, 3
     - ``clk_axi``
     - read address, protection (ignored)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``clk_axi``
     - read data handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - ``clk_axi``
     - read data, OKAY (0)

.. list-table:: Stage group g (north edge, group 0 westmost)
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``sg<g>_wr_op``
     - out
     - 2
     - ``clk``
     - 0 idle, 1 WRITE, 2 RESTORE (3 is never driven)
   * - ``sg<g>_wr_ver``
     - out
     - 1
     - ``clk``
     - pending set of the operation
   * - ``sg<g>_wr_table``
     - out
     - 3
     - ``clk``
     - table within the stage group
   * - ``sg<g>_wr_index``
     - out
     - 15
     - ``clk``
     - entry index
   * - ``sg<g>_wr_mask``
     - out
     - 16
     - ``clk``
     - bytes written, bit i for byte i of the data
   * - ``sg<g>_wr_data``
     - out
     - 128
     - ``clk``
     - entry data
   * - ``sg<g>_rtn_ok``
     - in
     - 1
     - ``clk``
     - accept bit of the response
   * - ``sg<g>_rtn_data``
     - in
     - 128
     - ``clk``
     - the entry as it was before the operation
   * - ``sg<g>_version``
     - out
     - 1
     - ``clk``
     - the version in force

.. list-table:: Scan
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``, opens all clock gates
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - chain inputs, used in ``shift``
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - chain outputs, low until scan insertion

Update stream
=============

A record is accepted at a rising edge of ``clk`` at which ``upd_valid`` and
``upd_ready`` are both high. Once you raise ``upd_valid``, keep it and
``upd_data`` unchanged until the record is accepted. ``upd_ready`` can fall in
any cycle.

Records
-------

.. list-table::
   :header-rows: 1

   * - Bits of ``upd_data``
     - Field
   * - 127:0
     - entry data
   * - 143:128
     - byte mask, bit i for byte i
   * - 158:144
     - entry index
   * - 161:159
     - table within the stage group
   * - 164:162
     - stage group (0 is westmost)
   * - 170:165
     - transaction tag
   * - 171
     - last
   * - 255:172
     - reserved, must be zero

A transaction is one or more consecutive records with one tag, and its last
record has the last bit set. It holds 1 to 1,024 records, in any mix of
groups. A record writes the bytes of the entry (group, table, index) that its
mask selects. The other bytes keep their value.

Ingest holds the first record of a transaction while any of the following
lasts:

- the record's tag is in flight, that is, a transaction with that tag has
  arrived and its tag has not yet been released
- all ``N_INFLIGHT`` in-flight IDs are taken, or the unit is still clearing
  its last-writer table after ``rst_n`` (see `Cycle counts`_)
- staging or the header pool has no room

``upd_ready`` then falls, and at most two records wait in the input buffer.
A tag is released after its transaction has retired and all transactions
that arrived before it have retired too. Later records of a transaction can
also wait for a staging bank. A held record is not an error.

Protocol errors
---------------

Ingest checks each record as it leaves the input buffer, in the following
order. The first failing check names the cause.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Cause
     - Name
     - Condition
   * - 1
     - ``RESERVED``
     - bits 255:172 are not all zero
   * - 2
     - ``TAG_MISMATCH``
     - a transaction is open and the record's tag differs from its tag
   * - 3
     - ``TOO_LONG``
     - the open transaction already has 1,024 records

A protocol error discards the open transaction, if it has staged records. It
closes with the protocol-error outcome and its cause, and none of its writes
is issued. Ingest then enters discard mode. The erring record and all
following records up to and including the next record with the last bit set
are accepted and dropped. The erring record is dropped at once and does not
wait for room. If the erring record has the last bit set, discard mode ends
with it. An error on the first record of a transaction drops that record and
creates no transaction, and it takes no tag, ID or slot. Records dropped in
discard mode are not checked and are not held.

Each error adds one to ``PROTOCOL_ERRORS``, writes the erring record's tag
and the cause to ``ERROR_LOG`` and sets ``IRQ_STATUS.protocol``. While an
earlier record is held in the input buffer, the check of the records behind
it waits, and so does the report of their errors. After a ``TAG_MISMATCH``,
the intruding transaction is dropped as well, and its tag gets no
descriptor. When a stream loses a last flag and the following transaction
has another tag, both transactions are therefore dropped, and no part of
either commits. When the following transaction has the same tag, no check
fails, and the records of both form one transaction. It commits whole, or is
discarded whole as ``TOO_LONG`` when it passes 1,024 records.

Stage-group ports
=================

The unit drives at most one operation per cycle over all eight ports. The port
of the operation's group shows it, and the other seven show op 0. While op is
0, the other ``sg<g>_wr_*`` outputs of a port hold the values of that port's
last operation. They are not reset, so they are undefined from ``rst_n`` until
the port's first operation. All ports see a given cycle of the trunk in the
same cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Op
     - Name
     - Fields
   * - 1
     - WRITE
     - a record's table, index, mask and data, ``ver`` of its batch
   * - 2
     - RESTORE
     - the entry returned for a write being undone, mask all ones, ``ver`` of
       that write, or of the open batch for a copy (see `Rejection and
       rollback`_)

Response timing
---------------

The stage answers an operation driven on its port in cycle c by driving
``sg<g>_rtn_ok`` and ``sg<g>_rtn_data`` in cycle c + ``RTN_LATENCY``, for each
WRITE and RESTORE, with the same latency in all groups. The unit ignores
``sg<g>_rtn_*`` in other cycles.

Version
-------

``sg<g>_version`` changes on all eight ports in the same cycle. It is 0 after
reset, and the first batch is written with ``ver`` = 1. The unit changes the
version to v only after all operations with ``ver`` = v driven since the
previous change to v have been answered. No operation with ``ver`` = v is
driven in the cycle in which the version changes to v. If the version changes
in cycle c, it does not change again before cycle c + ``FLIP_GAP``. With
``FLIP_GAP`` at 0 or 1, two changes can come in consecutive cycles.

Stage-group contract
--------------------

The chip's stage groups must behave as follows. The testbench's stage model
implements this contract and nothing more.

1. Each stage group keeps, for each entry (table, index), a visible image and
   two pending sets, set 0 and set 1, one for each value of ``ver``. A pending
   operation holds the whole 16-byte entry.
2. For an accepted WRITE, the stage takes as base the entry's latest value,
   which is the newest pending operation on that entry in either set, else the
   visible image. It appends ``(base & ~mask) | (data & mask)``, expanded byte
   by byte, to pending set ``ver`` and answers ``rtn_ok`` = 1 and
   ``rtn_data`` = base.
3. A rejected WRITE changes nothing and answers ``rtn_ok`` = 0 and
   ``rtn_data`` = base.
4. A RESTORE appends its data to pending set ``ver`` like an accepted WRITE
   and answers ``rtn_ok`` = 1 and ``rtn_data`` = base. A RESTORE answered with
   ``rtn_ok`` = 0 is fatal to the unit.
5. When ``sg<g>_version`` changes to v, the stage applies all pending
   operations of set v to the visible image in arrival order (the last one
   on an entry wins) and empties set v.
6. Each packet carries the version in force when it entered the pipeline.
   Each stage keeps the previous visible image for packets that carry the
   previous version. You must set ``FLIP_GAP`` at least to the pipeline's
   packet latency in ``clk`` cycles, so that a packet in flight at a version
   change finishes on the old version in all stages. The unit only enforces
   the gap.
7. While ``rst_n`` is asserted, the chip's reset controller keeps both pending
   sets of all stage groups empty. The stage then drops all operations and
   applies nothing at a version change. The unit's version outputs go to 0
   during the reset, and the pending sets would otherwise become visible at
   the next change.

A stage may keep only the newest pending value of each entry in each set, if
it still knows which of the two sets holds the newer one. At most 1,024
distinct entries are pending over both sets at any time, because each
pending entry belongs to a record that the unit still holds in staging.

Commit order and outcomes
=========================

A transaction's writes are issued in stage-group order, group 0 first, and in
arrival order within a group. All of them belong to one batch and become
visible at one version change. A transaction that writes an entry that an
older transaction also writes is issued after all writes of the older one.
Transactions that share no entry can be issued in either order, and a younger
one can pass an older one. The visible images after each version change equal
those of applying the committed transactions in arrival order.

Rejection and rollback
----------------------

When a stage rejects a WRITE of transaction T, the unit stops issuing and
waits for all outstanding responses. Operations already on their way still
reach the ports, within 8 cycles of the rejected answer, and they are undone
and reissued like the others. The unit then drives one RESTORE for each
accepted write of T and of every transaction issued after T, in reverse issue
order. A RESTORE carries the ``ver`` of the write it undoes, the
``rtn_data`` that the stage returned for that write, and a mask of all ones.
Writes that a stage rejected get no RESTORE.

When T lies in the closed batch and the open batch already holds writes,
accepted or rejected, each RESTORE of a closed-batch write is followed in the
next cycle by a copy: a RESTORE of the same entry with the same data and the
open batch's ``ver``. The copy covers a RESTORE in the open batch's set that
holds T's bytes, whatever the order of the later version changes and
reissues. No version change reaches the ports between the first RESTORE and
the last one.

The unit then issues every transaction that was issued after T again, in its
original order and before any other transaction, into the open batch. When T
lies in the closed batch, that batch flips without them. When T lies in the
open batch, they follow T's RESTOREs in that batch. The result is the
following.

- No write of T becomes visible.
- Transactions issued before T in T's batch commit at that batch's version
  change.
- Each transaction issued after T commits at T's batch's change or a later
  one, unless it is rejected itself on reissue, which starts a new rollback.
- T retires at its batch's version change with the rejection outcome.
  ``ROLLBACKS`` counts one when the rollback starts, and ``REJECTED`` one and
  ``IRQ_STATUS.rejection`` is set when T retires.

A rejection answered while the unit is already waiting for the responses of
an earlier rejection starts no rollback of its own, and its write gets no
RESTORE. A transaction issued after T that owns such a write is issued again
with the others.

A RESTORE answered with ``rtn_ok`` = 0 halts the unit. It sets
``STATUS.fatal`` and ``IRQ_STATUS.fatal`` and raises ``stat_irq`` until
``rst_n``. Operations and a version change already on their way to the ports
still arrive, within 8 cycles of the stage's answer, and after that the unit
drives no operation and no version change. Records offered after the halt may
still be accepted while there is room, and none of them is issued. The
stages' pending sets keep what was driven, and they are emptied at the next
``rst_n``.

Outcomes
--------

Each transaction's outcome is kept in its tag's descriptors A and B, which you
read through the outcome window. A transaction closes as its last record
leaves the input buffer. Descriptor A is written when the transaction closes
and B when it retires. Both are undefined for a tag until its first
use after ``rst_n``.

.. list-table:: Descriptor A
   :header-rows: 1

   * - Bits
     - Field
   * - 27:18
     - head slot (bank in 27:26, row in 25:18) of the first record in walk
       order
   * - 17:8
     - record count less one
   * - 7:0
     - group mask, bit g set when the transaction has records of group g

.. list-table:: Descriptor B
   :header-rows: 1

   * - Bits
     - Field
   * - 27:26
     - outcome, 1 committed, 2 rejected by a stage, 3 protocol error
   * - 25:24
     - cause of a protocol error (see `Protocol errors`_), else 0
   * - 23:21
     - group of the first rejected write for outcome 2, else 0
   * - 20:0
     - batch number. For outcomes 1 and 2, the number of the version change
       at which the transaction's batch flipped, counting the first change
       after ``rst_n`` as 1. For outcome 3, the number of version changes
       made when the transaction was picked. Both wrap at 2^21.

A discarded transaction retires as soon as it is picked, in the first cycle
without another retirement, and does not wait for a version change. Its
descriptor A describes the records that it had staged.

Registers
=========

The registers sit behind the AXI4-Lite slave on ``clk_axi``. The slave handles
one write and one read at a time. It accepts the write address and write data
in either order or together and answers once it has both. Address bits 1:0
and the protection inputs are ignored. Write strobes are honoured, and only
the bytes of a field whose strobe is set are written. A write to a counter
clears it whatever its strobes. A write to ``OUTCOME_SELECT`` starts a fetch
whatever its strobes, of the tag in bits 5:0 when strobe 0 is set and else of
the tag that the register already holds. A write takes effect in the
core before its response is given. A read returns the register as it stood at the
``clk_axi`` edge at which the read address was accepted. An event in the
core cycle that ends at that edge is not yet included. Unmapped addresses read
0 with OKAY, and writes to them or to read-only registers are ignored with
OKAY.

.. list-table::
   :header-rows: 1
   :widths: 9 20 14 13 44

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x54435501
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0x04000000
     - see below
   * - 0x008
     - ``RTN_LATENCY``
     - RW
     - 4
     - bits 3:0, stage response latency, 2 to 15
   * - 0x00C
     - ``FLIP_GAP``
     - RW
     - 0
     - bits 15:0, least number of cycles between version changes
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - see below
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 2:1 enable the bits of ``IRQ_STATUS``, bit 0 reads 0
   * - 0x020
     - ``COMMITTED``
     - counter
     - 0
     - transactions retired with outcome 1
   * - 0x024
     - ``REJECTED``
     - counter
     - 0
     - transactions retired with outcome 2
   * - 0x028
     - ``PROTOCOL_ERRORS``
     - counter
     - 0
     - protocol errors, one for each erring record
   * - 0x02C
     - ``ENTRIES``
     - counter
     - 0
     - WRITE operations answered with ``rtn_ok`` = 1, including those that a
       rollback undoes later and counting a reissued write again
   * - 0x030
     - ``FLIPS``
     - counter
     - 0
     - version changes
   * - 0x034
     - ``ROLLBACKS``
     - counter
     - 0
     - rollbacks started (see `Rejection and rollback`_)
   * - 0x040
     - ``ERROR_LOG``
     - RO
     - 0
     - bit 31 valid, bits 9:8 cause, bits 5:0 tag of the latest protocol error
   * - 0x050
     - ``OUTCOME_SELECT``
     - RW
     - 0
     - bits 5:0 tag, a write starts a fetch of its descriptors
   * - 0x054
     - ``OUTCOME_A``
     - RO
     - 0
     - bit 31 fetched, bits 27:0 descriptor A
   * - 0x058
     - ``OUTCOME_B``
     - RO
     - 0
     - bit 31 fetched, bits 27:0 descriptor B

Unlisted bits read 0. All registers are reset by ``rst_n`` and none by
``s_axi_aresetn``.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - busy, high while the input buffer holds a record, a transaction is
       open, ingest is in discard mode, any tag is in flight or any
       operation is outstanding
   * - 1
     - fatal
   * - 2
     - version register, which the ports follow three cycles later
   * - 3
     - rollback in progress, from 4 cycles after the stage's rejected answer
       until 5 cycles before the first write of the last reissued
       transaction is on its port, or 5 cycles before the last RESTORE when
       none is reissued. It can instead stay set until 5 cycles before the
       first write of one of the next two transactions.
   * - 31:16
     - free staging slots, 0 to 1,024

.. list-table:: IRQ_STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - fatal
     - a RESTORE is rejected, cleared only by ``rst_n``
   * - 1
     - rejection
     - a transaction retires with outcome 2
   * - 2
     - protocol
     - a protocol error is found

Writing 1 to bit 1 or 2 clears it. ``stat_irq`` is high while fatal is set or
``IRQ_STATUS[2:1] & IRQ_ENABLE[2:1]`` is nonzero, and follows a change within
two ``clk`` cycles.

``RTN_LATENCY`` can be changed only while the unit is idle. A write to it
while the unit is busy, or a write whose 32-bit value lies outside 2 to 15
(strobed-off bytes counting as zero, so 0x104 is refused), is answered with
SLVERR and changes nothing. ``FLIP_GAP`` can be written at any time and
applies from the next version change on.

The counters are 32 bits and wrap. A write of any value clears a counter.

A write to ``OUTCOME_SELECT`` clears bit 31 of ``OUTCOME_A`` and
``OUTCOME_B`` and starts a fetch of both descriptors of the tag. While bit 31
is clear, bits 27:0 read 0. When both descriptors have been read, they are
loaded and bit 31 of both is set in the same cycle.
The fetch uses cycles that ingest and retirement leave free on the descriptor
macros. It can wait as long as traffic keeps them busy in each cycle.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two records of one transaction write one entry
     - Both are issued in arrival order and become visible together. The later
       record's bytes win where its mask is set, and the earlier record's
       bytes stay elsewhere.
   * - Two transactions write one entry
     - The later-arriving one is issued after all writes of the earlier one,
       and its bytes win. If the earlier one is rejected or discarded, the
       later one applies to the entry as it was before the earlier one.
   * - Two transactions share no entry
     - The issue order is free. The visible result equals arrival order.
   * - A stage rejects a write while later transactions have been issued
     - As in `Rejection and rollback`_. Accepted writes of the later
       transactions get a RESTORE, rejected ones get none, and all later
       transactions are issued again.
   * - A second write is rejected before the rollback of the first begins
     - No second rollback, and the write gets no RESTORE. If it belongs to a
       transaction issued after T, that transaction is issued again with the
       others.
   * - A reissued write is rejected
     - A new rollback from the reissued transaction, as in `Rejection and
       rollback`_.
   * - A stage rejects a RESTORE
     - The unit halts (fatal), as in `Rejection and rollback`_.
   * - The first record of a transaction carries a tag that is in flight
     - The record is held, with ``upd_ready`` low, until the tag is released.
       It is not an error.
   * - A record fails a check
     - As in `Protocol errors`_, one error per erring record, none for records
       dropped in discard mode.
   * - An operation and a version change in the same cycle
     - The operation's ``ver`` differs from the new version, and it joins
       the set that the change does not apply.
   * - A counter or ``ERROR_LOG`` is read in the core cycle of an update
     - The read returns the value at the acceptance edge, without an update
       in the cycle that ends at that edge.
   * - A counter is cleared in the core cycle of an update
     - The update is lost and the counter reads 0.
   * - An ``IRQ_STATUS`` bit is cleared in the core cycle in which it is set
     - The bit stays set.
   * - A read and a write of one register are accepted at one edge
     - The read returns the value before the write.
   * - ``RTN_LATENCY`` is written while busy
     - SLVERR, and the register keeps its value. A write that meets the first
       record of a transaction either gets SLVERR or takes effect before any
       operation of that transaction is driven.
   * - ``FLIP_GAP`` is written while a batch waits to flip
     - The new gap applies to that flip, counted from the previous change.
   * - A second ``OUTCOME_SELECT`` write comes before the first fetch ends
     - The later write wins. ``OUTCOME_A`` and ``OUTCOME_B`` show the later
       tag's descriptors once bit 31 is set, and the earlier fetch's result is
       not shown.
   * - A fetch meets the tag's close or retirement
     - The fetch returns the descriptor before or after the write. The batch
       field of B tells them apart.

Clocks
======

``clk_axi`` is ``clk`` gated on alternate cycles. Its rising edges coincide
with those rising edges of ``clk`` that end a cycle in which ``axi_phase`` is
high. An AXI4-Lite master outside can run on ``clk`` and use ``axi_phase`` to
find the edges at which its signals are sampled. In ``shift`` mode all clock
gates are open, and the whole unit shifts on ``clk``.

Resets
======

Each reset input is sampled at the rising edges of its clock. Hold ``rst_n``
asserted for at least 8 cycles of ``clk``, and ``s_axi_aresetn`` for at least
2 rising edges of ``clk_axi``.

Core reset alone
----------------

While ``rst_n`` is asserted and ``s_axi_aresetn`` is high, the following
applies.

- The core's state is reset. Open and staged transactions are dropped, all
  tags, IDs and slots are free, and all registers return to their reset values,
  ``IRQ_STATUS.fatal`` included.
- The outputs reach their reset values at the edges in the table below,
  counted from edge E, the first rising edge of ``clk`` that samples
  ``rst_n`` low, and keep them until the release.
- A transaction is committed if its version change reached the ports before
  ``rst_n`` was asserted. All other writes stay in the stages' pending sets,
  which the contract empties, so no transaction is ever partly visible.
- ``clk_axi`` and ``axi_phase`` keep running. The AXI4-Lite ready outputs
  fall before the core enters reset and stay low. A response that is already
  pending is delivered. A write whose address and data were accepted before
  the reset either takes effect before it, and is then cleared, or is answered
  with SLVERR and changes nothing. Rewrite the configuration after each
  ``rst_n``.

.. list-table:: Outputs during ``rst_n``
   :header-rows: 1

   * - Output
     - Reset value
     - Held from
   * - ``upd_ready``
     - 0
     - edge E+2. A record handshaken at edge E or E+1 is dropped.
   * - ``stat_busy``, ``stat_irq``
     - 0
     - the cycle after edge E+3, the fifth cycle of ``rst_n``
   * - every ``sg<g>_wr_op``
     - idle (0)
     - the cycle after edge E+3
   * - every ``sg<g>_version``
     - 0, on all eight ports in the same cycle
     - the cycle after edge E+3

In the first four cycles of ``rst_n`` an ordinary operation or version
change can still reach the ports. The stages drop it under the stage-group
contract, item 7.

At release, the phase of ``clk_axi`` is set again, which can stretch one of
its periods. The ready outputs rise after the counts below.

AXI4-Lite reset alone
---------------------

While ``s_axi_aresetn`` is asserted and ``rst_n`` is high, the AXI4-Lite
slave's state is reset. Its ready and valid outputs are low, and a transfer in
progress is abandoned, since the master is expected to be reset with it. A
write whose response is still pending may or may not have taken effect.
Configuration, counters, status, the outcome window and all traffic continue
unchanged, and ``axi_phase`` keeps running.

Cycle counts
------------

Each count runs from the first rising edge at which the reset input is
sampled high to the edge at which the first transfer is accepted, with the
valid input held high from the release.

.. list-table::
   :header-rows: 1

   * - Reset released
     - First transfer
     - Counted in
     - Cycles
   * - ``rst_n``
     - record on the update stream
     - ``clk``
     - 4
   * - ``rst_n``
     - AXI4-Lite read or write address
     - ``clk``
     - 6, the third rising edge of ``clk_axi``
   * - ``s_axi_aresetn``
     - AXI4-Lite read or write address
     - ``clk_axi``
     - 2

After ``rst_n`` the unit clears its last-writer table for 128 cycles, and no
transaction can start until the table is clear. The first two records are
accepted 4 and 5 cycles after the release and wait in the input buffer. The
third record is accepted 133 cycles after the release, once the table is
clear, and from then on records are accepted at one per cycle as usual. The counts come from the testbench's ``core_reset`` and ``axi_reset``
runs, and the 133 cycles from a trace of ``core_reset``.

The phase of ``clk_axi`` is defined only from the release of ``rst_n``. At
power-on, assert both resets, release ``rst_n`` first, and keep
``s_axi_aresetn`` asserted for at least two rising edges of ``clk_axi`` after
that. After ``shift`` mode, apply both resets as at power-on, because the
AXI4-Lite slave's response flags and its held address and data flags are
reset only by ``s_axi_aresetn`` and hold shifted data until then.

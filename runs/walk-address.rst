Walk address paths into the staging macros
==========================================

The rebuilt clock tree (commit 205f352, ``make gds`` from the stitched
database) balanced the clocks well enough on its global routes to show a
logic path as the worst setup miss at SS:

.. code-block:: text

   wns max -161.55
   u_staging.g_bank[0].u_header.u_macro/addr_in[2] (fakeram_256x64) 1179.74 1341.29 -161.55 (VIOLATED)
   Startpoint: _101216_ (rising edge-triggered flip-flop clocked by clk)
     79   73.5   73.6   40.3  511.0 v place14414/Y (BUFx10_ASAP7_75t_L)
     25   25.2   59.9   75.8  622.9 v place14413/Y (BUFx5_ASAP7_75t_L)

The launch clock arrives at 373 ps and the macro's at 342 ps, so the miss is
the 968 ps data path from the rollback engine's phase register
(``u_sequencer.u_rollback.phase_q``, flop ``_101216_``) through a rebuffered
79-load net and about twenty cells to the header macro's address, where the
cycle leaves about 790 ps after the SRAM's 50 ps address setup (55 ps with
the derate of its typical-only view). On the first full pass (routed,
extracted) the worst path was the same kind of path into an entry macro: the
register copy of the walk's entry bank through the slot allocator's bank
choice and the chosen row to ``u_staging.g_bank[0].u_entry.u_macro/addr_in[3]``
(-156.0 ps, 842 ps of data path, the rest clock skew). At placement of the
frozen RTL, ``upd_valid`` also missed by 1.0 ps into the input buffer's
enables.

Cause
-----

Every walk address was a wide combinational function. A header jump chose,
by the sequencer's state, among the pick queue's head, the reissue head and
the rollback engine's slot, which the engine itself chose by its phase from
the head, a 32-way checkpoint mux or its stack, and the result was merged
with the chain's next slot and decoded to the bank. The phase and state
registers drive most of the sequencer, so placement left them far from the
macros behind buffer trees. An entry macro's address was the walk row or
the write row that the slot allocator chose at the west edge from the bank
choice, which in turn waited for the walk's entry bank from the centre.

Change
------

Commit 742475d puts the walk's addresses on registers, with the same cycles
at every port:

- The rollback engine registers its offered slot and valid bit, computed a
  cycle ahead from its phase steps. A taken jump only chooses between
  holding the offer and a value already made from registers.
- The sequencer selects the jump with its own register copy of the state
  decode (``jump_source_q``, one-hot) and of the halt (``walk_halt_q``),
  loaded from the next state.
- Each staging bank registers the walk's entry read (``entry_walk_q``,
  ``entry_row_q``) beside its macro, and writes at its own write pointer,
  so the bank choice reaches only the macro's enable.
- The slot allocator keeps its own register of the banks that the walk
  leaves free (``walk_free_q``).
- The input buffer loads its wide fields without ``upd_valid`` in the
  enable. An empty entry takes whatever the stream shows. The interface
  specification (section "Update stream") is unchanged, since no cycle moves
  at a port.

Synthesis merges equal registers, and an RTL ``keep`` attribute does not
stop it: the nine per-unit reset registers of ``tcu_reset_pipe``, which carry
one, appear as two flops in the synthesized netlist. The copies above
therefore differ in function from what they repeat (one-hot, complemented,
or loaded under their own bank's enable). The synthesized netlist of commit
a662427 holds all of them: 4 ``entry_walk_q``, 32 ``entry_row_q``, 4
``walk_free_q``, 3 ``jump_source_q``, 1 ``walk_halt_q`` and the engine's 11
offer flops (named ``engine_jump_slot`` and ``engine_jump_valid`` after their
nets).

At global placement of commit 742475d the chain loop (a header macro's end
flag and next slot to the next header address) became the worst path at
-36.3 ps. Commit a662427 passes the chain and the jump to the staging banks
apart, resolves the jump against the header writes first and lets the chain
steer only the last mux. The two copies in the staging banks and the slot
allocator reload every cycle and have no reset, since the mutants check
found that their reset could not be observed.

Results
-------

Detailed placement (``make place``, flow of this branch, 2 threads),
placement parasitics, ideal clocks, SS, so the arrival at a pin is its data
path. A macro pin's required time is 814 ps, a flop's about 835 ps. The
figures come from ``report_checks`` on each ``placed.odb`` (for the frozen
RTL, the database of its own flow run), with ``-to`` the staging macros'
``addr_in``, ``ce_in`` and ``we_in`` pins.

.. list-table::
   :header-rows: 1

   * - Path (data path, slack)
     - Frozen RTL, d66842a
     - 742475d
     - a662427
   * - Walk jump registers to a header address
     - 820.3 ps, -6.3 ps (rollback phase)
     - 576.1 ps (``jump_source_q``)
     - 528.2 ps (``queue_count_q``)
   * - Chain loop, header macro to a header address
     - 794.2 ps, +19.8 ps
     - 812.0 ps, +2.0 ps
     - 784.2 ps, +29.8 ps
   * - Entry address
     - 727.2 ps, +86.8 ps (walk bank through the bank choice)
     - 388.3 ps (write pointer)
     - 350.2 ps (write pointer)
   * - Staging ``ce_in``, ``we_in``
     - 812.6 ps, +1.4 ps
     - 787.5 ps, +26.5 ps
     - 772.5 ps, +41.5 ps
   * - ``upd_valid`` into the input buffer
     - 836.6 ps, -1.0 ps
     - 822.2 ps, +17.8 ps
     - 819.7 ps, +20.0 ps
   * - Whole block after detailed placement (WNS, TNS)
     - -6.3 ps, -26.7 ps
     - +2.0 ps, 0
     - +1.3 ps, 0
   * - Whole block after global placement (WNS, TNS)
     - -21.6 ps, -1,724 ps
     - -36.3 ps, -286 ps
     - -49.0 ps, -6,797 ps
   * - Cells after synthesis, macros included
     - 58,271
     - 58,078
     - 57,926
   * - Flops
     - 11,683
     - 11,733
     - 11,732
   * - Synthesized area (um2), of which standard cells
     - 21,893, 7,433
     - 21,903, 7,443
     - 21,898, 7,438
   * - Cell area after scan, A (um2); core
     - 8,285; 372.65 by 124.20 um
     - 8,298; the same
     - 8,293; the same

The worst path of commit a662427 after detailed placement is no longer a
macro address. It runs from a header macro's end flag through the chain and
the taken jump into the issue list's write enables (``u_sequencer.list_last_q``,
833.4 ps, +1.3 ps). The same path is the worst after global placement
(-49.0 ps) and is repaired by the placement stage. The chain loop itself
still takes 180 ps from the header macros' output to the merged read data,
because the two header stacks stand on either side of the centre channel.

Checks on commit a662427
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench``
     - pass, 12 runs, 0.998 entries per cycle
   * - ``signoff run --only mutants -j 2``
     - pass, 27 of 30 and 18 of 20 caught (28 and 18 before); survivors 6,
       15, 25, 93, 94
   * - ``signoff run --only coverage``
     - pass, 99.7% of lines, 99.0% of branches
   * - ``signoff run --only equiv -D stage=placed``
     - pass, the placed netlist against the synthesized one (``scan_en`` and
       ``scan_mode`` at 0, ``scan_out`` not compared)
   * - ``signoff run --only size,rtl -D stage=placed``
     - pass: 57,910 cells in the synthesized netlist by the command's
       count (58,255 for the frozen RTL); the placed netlist equals the RTL
   * - ``signoff run --only gatesim -D stage=placed``
     - pass, 24 of 24 (every run on the synthesized and the placed netlist)
   * - ``scripts/check_latency.py`` on the synthesized netlist
     - pass: 5 cycles from the entry read, 6 from the header read, the flip
       at all eight ports in one cycle, 4 cycles

The draw of mutants moved with the edited expressions. Survivor 6 is new and
lies outside the change: ``sw_fetch_valid`` stuck at 0 where it clears
``sw_b_have_q`` in ``tcu_descriptors``, which only shows when software starts
a descriptor fetch while descriptor B of the previous fetch has been read
and A still waits for its port. The testbench needs a registers run that
does that. A lost reset of ``walk_free_q`` survived on commit 742475d and is
no longer drawn, because the register has no reset.

Scan stitching fails
--------------------

``make gds`` stops at the stitch stage on this placement:

.. code-block:: text

   Error: stitch.tcl, 58 chain 0 has no flop with a synchronous reset

The stage cuts the flops into 16 bands by height and ends each chain on a
flop of its own band whose name shows a synchronous reset. Band 0, the 733
southmost flops, holds only recency-filter, trunk data and register-write
flops here. In the frozen RTL's placement it held five of the checker's
barrier flops, and in that of commit 742475d one AXI4-Lite ready flop, so
which band holds a reset flop is a matter of placement. The stage must take
a reset flop from a neighbouring band when its own has none.

The stage also finds a reset flop by its name alone. With a scratch copy of
``flow/stitch.tcl`` that leaves chain 0 as ordered (outside the repository,
for the run below), ``scripts/xcheck.sh`` on the stitched netlist reads
``scan_out`` unknown after reset at two bits: chain 0, which ends on
``reg_wr_data[16]`` with no reset, and chain 10, which ends on
``op_mask[14]$_SDFF_PP1_``. Yosys names that flop after a synchronous set,
but the set is the sequencer's RESTORE select (``op_mask_q`` loads all ones
for a RESTORE), not ``rst_n``, so the flop stays unknown after reset. The
stage should take a flop whose reset pin is driven from the reset tree.
Both are changes to ``flow/stitch.tcl``, not made here.

Global routes of commit a662427
-------------------------------

The placement of commit a662427 was taken through the scratch stitch, the
clock tree, its repair and global routing with the stages of this branch
(``openroad -no_init -exit flow/<stage>.tcl`` on 3 threads, outside
``make`` because of the stitch). The repair after the tree inserted only 10
hold buffers (3,217 on the frozen RTL) and stopped with ``RSZ-0064``, at a
hold WNS of -41.7 ps on the placement estimate. On the global routes,
before the slew repair:

.. code-block:: text

   global_route_before_repair: WNS -186.1 ps, TNS -127539.8 ps
   global_route_before_repair: hold WNS -55.9 ps, TNS -722.8 ps
   s_axi_rdata[21]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1990.60 2176.71 -186.12 (VIOLATED)
   ent_wr_data[81]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1160.20 1321.69 -161.49 (VIOLATED)

After the slew repair the stage reads WNS -163.2 ps, TNS -129,224 ps and
hold -39.6 ps (the frozen RTL: -161.5 ps, -46,318 ps, -45.7 ps). The walk's
paths on these routes, with propagated clocks (data path, slack):

.. list-table::
   :header-rows: 1

   * - Path
     - Frozen RTL, tree of 205f352
     - a662427, same flow
   * - Walk jump registers to a header address
     - 968.3 ps, -161.5 ps
     - 611.6 ps, +171.7 ps
   * - Chain loop, header macro to a header address
     - 942.4 ps, -141.1 ps
     - 902.8 ps, -117.4 ps
   * - Entry address
     - 838.1 ps, -77.1 ps
     - 377.2 ps, +412.9 ps
   * - Staging ``ce_in``, ``we_in``
     - 948.7 ps, -141.9 ps
     - 916.0 ps, -130.6 ps
   * - ``upd_valid`` into the input buffer
     - -41.2 ps
     - +53.2 ps

The chain loop and the header macros' enables still miss: 180 ps go from
the header outputs to the merged read data between the two header stacks,
and the capturing header macro is clocked 48 ps before the launching one
here (293 ps against 341 ps).
No staging macro pin is among the ten worst endpoints of ``clk``. The worst
are the input buffer's wide fields (``ent_wr_data`` is ``main_q``), reached
from the header pool's shared entries through ``pool_room``, the staging
decision and ``advance`` into a load enable of about 250 flops (988 ps of
data path). On the frozen RTL's global routes the same endpoints read
-35.4 ps, from ``upd_valid``. The worst ``clk_axi`` path runs from
``free_slots`` to the AXI4-Lite read data across three repeaters. Neither
runs through the walk's logic. The first ends at the enable from which this
change took ``upd_valid``, and why it lost at least 126 ps (placement of the
header pool against the input buffer, or the wider enable) has not been
analysed. Both are worse than the frozen RTL's worst path, so the change
does not yet improve the block's WNS on global routes.

Not run
-------

- Detailed routing and extraction with the new RTL. The table above holds
  placement estimates with ideal clocks, and the global-route figures are
  those of the stages above, run by hand after a scratch stitch.
- ``check_latency.py`` on a routed netlist; it ran on the synthesized one,
  whose register stages are those of the layout.
- The scan shift simulation. The four-state simulation ran only on the
  scratch stitch below and failed there on ``scan_out``.
- No proof that the new RTL equals the frozen one. The testbench and the
  mutants check stand for it.

Input buffer, chain decode and status read
==========================================

On the global routes of commit a662427 three kinds of path missed at SS
(table above): the input buffer's load enable in ``tcu_ingest`` at
-163.2 ps, the chain loop and the header macros' enables at -117.4 and
-130.6 ps, and the ``clk_axi`` read data from ``free_slots`` at -96.7 ps.
Commit 0aa42fd changes the RTL for each of them. No cycle moves at a port,
and the walk keeps its latency.

Cause
-----

The input buffer's enable (``advance``, the load enable of ``main_q``,
``main_reserved_q`` and ``main_tag_bit_q``, 248 flops) waited for the
header pool's room. On the global routes the path starts at a shared entry's
valid flop, counts the free entries (``two_free``), leaves the pool and
crosses to the staging decision and the enable tree:

.. code-block:: text

     1   14.4  163.9   70.0  627.7 ^ _065532_/Y (NAND2x1_ASAP7_75t_SL)
     2    2.2   63.0  108.2  785.7 v _065533_/Y (INVx1_ASAP7_75t_L)
     1    1.4   40.5   56.1  907.9 ^ _065568_/Y (NOR2x1_ASAP7_75t_L)
     1    1.3   53.7  107.3 1050.9 v _076589_/Y (NOR2x1_ASAP7_75t_L)
    31   26.2  117.4   73.5 1244.4 ^ place10877/Y (BUFx3_ASAP7_75t_L)

Four single-load cells there take 56 to 108 ps each, which is wire between
the pool and the input buffer, and the tree of the 248-flop enable takes
another 250 ps. The same path was 797 ps long after detailed placement
(+44.3 ps). On the frozen RTL the enable also held ``upd_valid``, and the
worst path into the buffer started at that port (-35.4 ps). The pool's path
became the worst one when ``upd_valid`` left the enable. Its length on the
frozen RTL's routes, and the placement of the pool against the buffer in the
two netlists, were not compared, so the 126 ps are not explained further.

In the chain loop a header macro's end flag and next slot were merged across
the centre channel first (about 300 ps from the macro's output through the
merge and its buffers) and then decoded into the bank select, whose 14 loads per bank came
after a buffer of 110 ps. The same decoded select drives the macros'
``ce_in`` and ``we_in``.

``clk_axi`` is ``clk`` divided by two (``-edges {1 2 5}``), and there is no
multicycle path, so a path from a ``clk`` register to the AXI4-Lite read data
has the one core cycle from a ``clk`` edge to the next ``clk_axi`` edge.
``free_slots`` is a register of the slot allocator, and its wire to the
read multiplexer took about 310 ps of repeaters, ahead of the multiplexer
and ten hold buffers on the read data path.

Change
------

- The header pool decides its room a cycle ahead, on the next state of its
  shared entries, and keeps the result in a register (``room_q``). A record
  is staged only when two shared entries are free at the start of its
  cycle, which gives up the cycles with exactly one free entry and no
  insert under way. The testbench's rate did not move.
- The staging banks decode the chain from each header macro's read data
  before the two stacks' data meet. The sequencer gives them only the
  registered half of the decision (``walk_follow``, the follow flag gated
  by the halt) in place of ``walk_chain`` and ``walk_link_slot``. The merge is
  the last OR ahead of each address mux and of the bank select.
- The register block keeps a copy of the free slot count beside its read
  multiplexer (``free_slots_q``), so the count in ``STATUS`` follows the
  pointers by three cycles instead of two. The testbench reads it at idle.

The input buffer itself was not split or pipelined. See "Open" below.

Results after detailed placement
--------------------------------

``make place FLOW_OUT=build/flow3 THREADS=3`` on commit 0aa42fd, and the
database of commit a662427 from the run above, each with ``report_checks``
on placement parasitics, ideal clocks and SS. Data path and slack:

.. list-table::
   :header-rows: 1

   * - Path
     - a662427
     - 0aa42fd
   * - Input buffer load enable, worst
     - 796.8 ps, +44.3 ps (from the pool's ``g_shared[0].valid_q``)
     - 827.1 ps, +13.4 ps (from ``main_reserved_q``, no path from the pool)
   * - Chain loop, header macro to a header address
     - 784.2 ps, +29.8 ps
     - 753.0 ps, +61.0 ps
   * - Staging ``ce_in``, ``we_in``, worst
     - 772.5 ps, +41.5 ps (header macro to a header ``we_in``)
     - 796.0 ps, +18.0 ps (``main_reserved_q`` to an entry ``ce_in``)
   * - ``free_slots`` to ``s_axi_rdata``
     - 491.8 ps, +343.4 ps
     - 284.4 ps, +556.4 ps (from ``free_slots_q``)
   * - Worst ``clk_axi`` path
     - +209.3 ps (``s_axi_araddr``)
     - +239.1 ps (``rtn_latency``)
   * - ``upd_valid``
     - +20.0 ps
     - +6.3 ps
   * - Whole block after detailed placement (WNS, TNS)
     - +1.3 ps, 0
     - +0.3 ps, 0 (``u_sequencer.list_last_q``, as before)
   * - Whole block after global placement (WNS, TNS)
     - -49.0 ps, -6,797 ps
     - -6.0 ps, -30.7 ps
   * - Cells after synthesis, macros included; flops
     - 57,926; 11,732
     - 58,226; 11,744
   * - Synthesized area (um2), of which standard cells
     - 21,898, 7,438
     - 21,920, 7,460
   * - Cell area after scan, A (um2); core
     - 8,293; 372.65 by 124.20 um
     - 8,316; the same

The 300 added cells were not itemized. At placement the chain loop gains 31 ps, the status
read 213 ps, and the input buffer's enable loses 31 ps, because its worst
path now starts at the reserved-field check, whose reduction, ``drop`` and
the 248-flop tree make 827 ps. The placement estimate does not show the long
wires of the global routes, so the routes are the judge (below).

First full pass
===============

The placed database of the frozen RTL (commit d66842a) was taken through
scan stitching, the clock tree, repair, global and detailed routing, fill,
extraction and the GDS stream with the flow of commit d6e1b43
(``make gds THREADS=11``), and the whole ``signoff run signoff/tcu.toml
--record`` was made on the result with ``-j 12``.

An earlier attempt with the flow of commit fd1d5dc converged in detailed
routing but stopped at its filler step before writing the database; its
figures are kept below where they explain a change.

.. image:: final.png
   :alt: The routed block: SRAMs along the south edge, logic above, stage-group pins on the north edge

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - ``stitch``
     - 2 min 25 s
     - 11,683 scan flops in 16 chains of 730 or 731, each starting on a flop
       of the core clock
   * - ``clock_tree``
     - 2 min 48 s
     - skew about 50 ps on the placement estimate (see clock-tree.rst)
   * - ``cts`` (repair)
     - 9 min 9 s
     - setup WNS +0.2 ps, 5,967 hold buffers, hold WNS +3.0 ps with both
       corners loaded (placement estimate)
   * - ``global_route``
     - 22 min 39 s
     - no overflow, 22.5% of the derated tracks; setup -144.3 ps, hold
       -96.4 ps on the global routes
   * - ``detail_route``
     - 103 min 36 s
     - violations after each iteration 23,535, 3,159, 2,310, 78, 10, 10
       and 0; no antenna violation
   * - ``fill``
     - 4 min 30 s
     - fillers of all three threshold flavours
   * - ``finish``, ``gds``
     - 3 min 20 s, under a minute
     - extraction: setup -156.0 ps at SS, hold -104.0 ps at FF, equal to
       sign-off's; GDS of 135 MB with the SRAMs as black boxes

Global routing in the attempt with the flow of commit fd1d5dc
--------------------------------------------------------------

The first global route found no overflow after seven minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              613106        211425           34.48%             0 /  0 /  0
   M3              995702        291255           29.25%             0 /  0 /  0
   M4              938384        282246           30.08%             0 /  0 /  0
   M6              967367        294926           30.49%             0 /  0 /  0
   Total          5614603       1261254           22.46%             0 /  0 /  0
   global_route_before_repair: WNS -146.6 ps, TNS -92100.7 ps
   global_route_before_repair: hold WNS -100.6 ps, TNS -87060.5 ps

The timing on the global routes was far from the placement estimate after the
tree (setup +0.2 ps, hold -12.0 ps). The worst setup path is the walk's loop
into the address pins of the staging header macros. It starts at a sequencer
flop clocked at 436 ps and ends at a macro clocked at 355 ps, so 81 ps of the
miss is clock skew that the placement estimate did not show. An ``INVx1``
SLVT cell on that path drives 30.7 fF at 342 ps slew. The worst hold paths are
scan links between neighbouring header-pool flops, clocked at 259 and 421 ps
at FF on the global routes. The clock estimate of the tree stage gave those
leaves within 50 ps of each other.

Setup and hold repair on the global routes' parasitics brought setup from
-141 ps to -56 ps (977 endpoints) in 28 minutes, and had not finished the hold
repair of 2,957 endpoints 17 minutes later. That run was stopped, and the
stage now repairs only slew and capacitance (``repair_design``). The log of
the stopped run is not kept in the repository.

Sign-off on the global route database of that attempt
-----------------------------------------------------

While detailed routing ran, the checks that need only a placed database or
its netlist were run on the global route database with ``signoff run
signoff/tcu.toml -D stage=global_route --only ...``, each group with its own
``--out``. Each passed every item except its pending row, which says that
nothing failed under it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the global route database
     - Run time
   * - ``structure``
     - pass (3 constant outputs and 11 unread inputs, all listed)
     - 48 s
   * - ``equiv``
     - pass (compared with ``scan_en`` and ``scan_mode`` at 0, ``scan_out`` not compared)
     - 60 s
   * - ``crossings``
     - pass (shift mode only shifts the chains and was not searched)
     - 83 s
   * - ``rtl``
     - pass
     - 336 s
   * - ``size``
     - pass (58,255 cells in the synthesized netlist by its count)
     - 46 s
   * - ``gatesim``
     - pass
     - 246 s
   * - ``placement``, ``macros``, ``grid``
     - pass (cell area 9,534.6 um2)
     - 23 s, 107 s, 66 s

The project's own checks on the netlist of the same database: the scan shift
simulation passed (11,683 flops on 16 chains of 730 to 731, 1,718 cycles,
151 s), the latency count passed (6 cycles from the staging header read to
the farthest write port, 4 cycles for the flip at all eight ports), and the
four-state simulation passed (33 s).

Detailed routing was fixed with the filler step moved to a stage of its own
(``flow/fill.tcl``, fillers of all three threshold flavours, since each has
its own implant) and the routed database written before it.

Whole sign-off on the routed database
-------------------------------------

``signoff run signoff/tcu.toml --record --out build/signoff/tcu -j 12`` read
``build/flow/final.odb`` and ``final.gds`` of the flow of commit d6e1b43 in
both modes (``func``, ``shift``) at SS, TT and FF. It took 60 minutes; the longest parts were the
timing audits at SS (about 50 minutes in each mode, side by side), the DRC
deck (28 minutes) and the IR analysis (25 minutes). The figures below
are that run's; ``runs/signoff.csv`` holds them as recorded.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, mutants
     - pass (mutants: 28 of 30 and 18 of 20 caught, survivors 15, 24, 93,
       94 as before)
   * - structure, crossings, equiv, rtl, gatesim
     - pass on the final netlist
   * - placement, macros, grid, routing, antenna
     - pass (the kit has no antenna rules)
   * - corners, parasitics, power
     - pass; 134 mW on the workload at 889 ps, the SRAMs at the lock's
       figures
   * - lvs
     - pass (ASAP7 has no LVS deck: the GDS's metal and vias traced to the
       cells' pins, the SRAMs as their LEF pins)
   * - slack
     - fail: setup -156.0 ps at SS (1,574 endpoints), hold -104.0 ps at FF
       (1,031 endpoints), -65.3 ps at SS and -86.8 ps at TT
   * - electrical
     - fail: slew over 320 ps at 78 pins at SS, 51 at TT, 77 at FF
   * - ir
     - fail: 8.89% on VDD and 8.98% on VSS at ``u_descriptors.u_desc_b``
       (limit 3%)
   * - drc
     - fail: M6.W.2 (200 markers) and V7.M7.EN.1 (20) on 102 of the 507
       windows that the deck drew; 47,099 markers in 14 rules that stock
       blocks also break are not judged
   * - clocks
     - fail: clock slew 63.4 ps at TT (at most 60 ps) at 3 of 11,683
       register clock pins; the port registers' arrivals pass
   * - sdc, constrained, exceptions, goals
     - pass (0.998 entries per cycle against the goal of 0.99)
   * - record
     - 16 figures written to ``runs/signoff.csv``, the first record
   * - levels, faults, frozen, rebuilt
     - not applicable (flat block, nothing listed)

The command's verdict: ``SIGNOFF FAIL tcu (not signed off)``, with ir,
drc, slack, clocks and electrical open. Each check that only failed on its
pending row passed everything else, and its row was removed.

Timing on the routed database
-----------------------------

The extraction of the finish stage gave setup -156.0 ps and hold -104.0 ps,
the same as sign-off. The worst setup path is the slot allocator's walk into
the address of a staging entry macro. Its data path is 842 ps, so with the
clocks balanced it would miss by a few picoseconds. The launch clock arrives
at 470 ps and the macro's at 319 ps:

.. code-block:: text

    13   67.7021    0.0205    0.0306    0.3432 ^ clkbuf_5_25__f_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
    20   16.9513    0.0323    0.1258    0.4690 ^ clkbuf_leaf_240_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
                    0.0324    0.0012    0.4702 ^ u_ingest.u_slot_alloc.walk_entry_bank[0]$_DFFE_PP_/CLK
    ...
                    0.2351    0.0832    1.3124 ^ u_staging.g_bank[0].u_entry.u_macro/addr_in[3] (fakeram_256x128)

The net ``clknet_5_25__leaf_clk_regs`` carries 68 fF of wire, and its far
leaves arrive 126 to 141 ps after its driver. The worst hold path at FF is a
header-pool scan link whose capture flop hangs on a leaf of the same net
(launch at 231 ps, capture at 394 ps). The clock check on the routed
parasitics (``make check-clocks``, SPEF of the finish stage) reads:

.. code-block:: text

   slow: FAIL clk insertion 330.7 to 495.0 ps over 11614 pins, limit 350 ps
         FAIL clk skew 164.4 ps, limit 80 ps
         pass clk_axi insertion 336.9 to 342.6 ps over 87 pins, limit 420 ps
   fast: FAIL clk insertion 229.6 to 396.0 ps over 11614 pins, limit 350 ps
         FAIL clk skew 166.4 ps, limit 80 ps
         pass clk_axi insertion 239.8 to 246.3 ps over 87 pins, limit 420 ps

The tree was balanced on the placement estimate, where the same tree read
340 to 389 ps and 49 ps of skew.

The supply grid
---------------

The IR check drove the grid from the 27 bump points of each rail in
``signoff/tcu.bumps.toml`` at 134 mW, 2.9 W/mm2 of core. Over the standard
cells' pins the drop on VDD has a median of 12.0 mV (1.7%), a 99th
percentile of 28.9 mV, and reaches 37.5 mV (5.4%) in the west half, where
the logic is densest; the east end stays under 10 mV. The SRAMs are worst:
62.2 mV at ``u_descriptors.u_desc_b``, 44.0 mV at ``u_desc_a`` and 42.8 mV
at a checker way, which draw through their M4 pins and the macro grid's
M4-M5 connections. The DRC markers lie at the stacked vias from the M5
straps to the 1.6 um M8 straps: the via arrays span the whole strap, and
their M6 and M7 landing shapes are 1.6 um tall, where M6 allows 640 nm.
Both need a change in ``flow/pdn.tcl``, which reruns the flow from the
grid.

Own checks on the routed database
---------------------------------

``make -k own-checks THREADS=3`` on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final``
     - pass: utilization 52.5% of 46,284 um2 (cells 9,533 um2, macros
       14,782 um2), density legal, SLVT 1.9% (1,322 of 67,960 logic
       cells), north pins centred 46.56 to 46.61 um apart
   * - ``xcheck``
     - pass: no unknown control output after reset
   * - ``check-clocks``
     - fail at both corners (above)
   * - ``check-scan``
     - pass: 11,683 flops on 16 chains of 730 to 731, 1,718 cycles, 160 s
   * - ``check-latency``
     - pass: 6 cycles from the staging header read to the farthest write
       port, the flip at all eight ports in one cycle, 4 cycles
   * - ``check-bumps``
     - pass: the 54 points of ``signoff/tcu.bumps.toml`` are on the final
       grid
   * - ``check-final-cases``
     - 12 of 12 bad inputs rejected

The clock tree rebuilt
----------------------

The next tree (commit 205f352) was judged on the global routes of its own
stage, with ``scripts/check_clocks.tcl`` in its new global-route mode
(``make check-clocks-tree``). The same mode on the global route database of
the attempt with the flow of commit fd1d5dc read clk 367.7 to 529.7 ps at SS
with 162.0 ps of skew. Variants were built from the stitched database of
this pass on 2 to 4 threads while the pass ran, by scripts outside the
repository; the third row is the committed flow:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk at SS (ps)
     - skew SS / FF (ps)
     - ``clk_axi`` at SS (ps)
   * - buffers every 40 um, leaf clusters within 40 um, no dummy loads,
       double width and spacing on the trunk, gates within 40 um
     - 335.1 to 449.5
     - 114.4 / 112.2
     - 465.4 to 469.5
   * - the same with the trunk held to M6 and M7
     - 331.3 to 481.1
     - 149.8 / 146.7
     - 455.6 to 460.1
   * - the first, with the gates balanced again on the global routes
       (commit 205f352)
     - 335.7 to 451.7
     - 116.0 / 109.6
     - 414.9 to 418.9
   * - the last, with 83 leaf buffers also moved to balance their leaves
     - 335.0 to 465.5
     - 130.4 / 107.0
     - 415.3 to 419.3

With the wider rule and the trunk held to M6 and M7, global routing still
had overflow after 50 minutes (``GRT-0273`` took the rule off one net at a
time) and was stopped. Moving leaf buffers onto a few upper nets loaded
those nets, and skew at SS grew, so it was left out. The tree of commit
205f352 still misses: the segment from the pin at the southwest corner to
the tree's root takes 166 ps at SS, and the register leaves spread from 350
to 417 ps (1st to 99th percentile) with a few at 450 ps. A pass with it
(``make gds THREADS=8`` on commit 205f352, from the stitched database)
reached global routing within the session; its detailed routing was still
running when the session closed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - ``clock_tree``
     - 10 min 0 s
     - 9 gates moved on the placement estimate, 12 more on the global
       routes; skew as in the table above
   * - ``cts`` (repair)
     - 13 min 9 s
     - setup +1.1 ps, hold +3.0 ps (placement estimate), 3,217 hold
       buffers (5,967 in the pass above)
   * - ``global_route``
     - 28 min 27 s
     - no overflow, 22.6% of the tracks; setup -161.5 ps, TNS -46.3 ns
       (was -144.3 ps, -69.3 ns); hold -45.7 ps, TNS -4.3 ns (was
       -96.4 ps, -80.9 ns)

Hold and both total slacks improved, and the worst setup path is no longer
a clock problem: it launches at 373 ps and its SRAM is clocked at 342 ps,
but its data path from a sequencer flop to a staging header macro's address
takes 968 ps, through a 79-load net and about twenty cells, where the
period leaves about 790 ps. It needs a change of logic or placement, not of
the tree.

What was not run or not met
---------------------------

- Setup (-156.0 ps), hold (-104.0 ps), slew (78 pins), IR drop (8.98%), DRC
  (two rules of the grid's vias) and the clock check (insertion 495.0 ps,
  skew 166.4 ps) fail on this database, each with its row in
  ``signoff/pending``.
- The grid's stacked vias and its strength need a change to
  ``flow/pdn.tcl``; nothing of the grid was changed in this pass.
- The rebuilt tree has been judged on global routes only. Insertion below
  350 ps needs a faster path from the corner to the root than the tree
  builder gives.
- With the rebuilt tree the worst setup path is the walk's address into a
  staging header macro, 968 ps of data path against about 790 ps.
- No ECO on the routed database was made.

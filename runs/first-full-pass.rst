First full pass
===============

The placed database of the frozen RTL (commit d66842a) was taken through
scan stitching, the clock tree, repair and global and detailed routing with
the flow of commit fd1d5dc. Scan stitching, the clock tree and its repair ran
on 8 threads, global and detailed routing on 12 (``make finish THREADS=12``).
Detailed routing converged to no violation, but the stage then stopped at the
filler step before it wrote its database, so no routed database, final
netlist or GDS came out of this pass and no whole ``signoff run`` was made.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - ``stitch``
     - 2 min 25 s
     - 11,683 scan flops in 16 chains of 730 or 731, 27,666 um of scan wire
   * - ``clock_tree``
     - 2 min 58 s
     - skew 48.6 ps at SS, 50.1 ps at FF, insertion 340 to 389 ps at SS
       (placement estimate, see clock-tree.rst)
   * - ``cts`` (repair)
     - 9 min 40 s
     - setup WNS +0.2 ps, 5,963 hold buffers, hold WNS -12.0 ps with both
       corners loaded
   * - ``global_route``
     - 24 min 33 s
     - no overflow, 22.5% of the derated tracks used, repair of slew and
       capacitance only
   * - ``detail_route``
     - 82 min 51 s
     - violations after each iteration 23,468, 3,223, 2,372, 123, 2 and 0,
       then ``[ERROR DPL-0050] No fillers found for SLVTN.`` in the filler
       step, and no database written
   * - ``finish``, ``gds``
     - not reached
     - the GDS stream was tried on a DEF of the global route database
       (6 s, every standard cell found, the SRAMs empty as black boxes)

Global routing
--------------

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

Sign-off
--------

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

Detailed routing was fixed and started again with the filler step moved to
a stage of its own (``flow/fill.tcl``, fillers of all three threshold
flavours, since each has its own implant) and the routed database written
before it. That run did not end within the session.

What was not run or not met
---------------------------

- No routed database exists yet, so routing, antenna, power, IR, DRC, LVS and
  every timing check of sign-off have not run. ``signoff/pending`` lists
  them.
- Timing on the global routes misses by -140.5 ps (setup) and -100.6 ps
  (hold at FF). The cause is the clock tree's long upper nets (above), which
  the placement estimate hid, and the tree must be rebuilt before routing
  is judged.
- The flow's hold repair loads both corners, which overstates the divided
  clock's latency at FF, and chain 1 started on an AXI4-Lite register, whose
  scan input got seven hold buffers and then failed setup by 112 ps. The
  stitch stage now starts each chain on a flop of the core clock (commit
  6d7d11b), which has been run through the stitch stage only.
- ``scripts/check_clocks.tcl`` has run only on placement estimates, and the
  bump points in ``signoff/tcu.bumps.toml`` were found on the clock tree
  database's grid, which later stages do not change.
- The decks, the power and IR analysis and the clock check of sign-off have
  not run on any database of this design.

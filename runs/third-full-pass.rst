Third full pass
===============

The flow of commit de850e9 (RTL of commit 0c45a21, tree of commit 7dbe6b4)
was run from synthesis to detailed routing with ``make`` on 11 threads, in a
fresh checkout with an empty build folder. Its ECO stage was then changed
(commit d4beb7b, a clock pass ahead of the repairs) and run again on the same
routed database, in a second build folder that holds copies of the first's
stage databases and input digests, so that only the ECO stage and those after
it ran.

Changes against the second full pass
------------------------------------

- **Port delays measured after the wires.** The constraints count port
  delays from the register whose clock arrives nearest the mean, chosen when
  the SDC is read (``at_mean_arrival``). The flow read the SDC before it set
  the session's parasitics, so the reference register was chosen on a tree
  without wires. On the second full pass the flow's hold slack at the
  return-bus port registers read about 30 ps better than sign-off's (+5.4 ps
  against -26.1 ps at FF after the ECO). Each repair session now sets its
  parasitics (placement estimate, global routes or SPEF) before it reads the
  SDC (``load_corner_stage`` in ``flow/closure.tcl``).
- **Trunk kept on M6 and M7 at global routing.** The whole-block route gave
  the trunk the flow's clock layers again; a second session now routes the
  17 trunk, rib and gate-feed nets alone on M6 and M7, and the later repairs
  route only the nets that they change.
- **Scan-enable tree repaired.** Both modes hold ``scan_en`` constant, so
  ``repair_design`` left its net unjudged. The global-route and ECO repairs
  lift the case analysis for the repair.
- **ECO routing in sessions of its own.** A route that stops with DRT-1231
  ends its session; the next one destroys that net's wire too and routes
  again from the repaired database. After three such sessions, or a route
  that ends with violations, a last session routes the whole block on its
  guides.

Stages up to detailed routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     -
     -
     - 57,813 cells, 21,903 um2 (Yosys's count, macros included)
   * - global placement
     - +9.4
     -
     -
   * - detailed placement
     - +9.2
     -
     - 23,674 um2, 51%
   * - scan stitch
     - +2.8
     -
     - 11,746 flops in 16 chains, 27,385 um of scan wire
   * - after the tree, placement parasitics
     - +1.5
     - +7.4 at FF, +12.0 at SS
     - 2,193 of 4,980 scan links left across clock leaves; 6,638 hold
       buffers (1,956 at SS, 4,682 at FF)
   * - global routes
     - 0.0
     - +9.9 at FF, +10.4 at SS
     - 339 more hold buffers (81 at SS, 258 at FF), 6,977 in all; 67,818
       cells; three gcells over capacity by one track after the first route
   * - detailed route
     -
     -
     - 55 minutes, no violation in the router's report, no antenna
       violation

The worst setup path after the tree and before repair (-185.4 ps) ran from
``rtn_latency[2]`` to the return clock gate of port station 0 across the
block; the repair closed it. The hold misses before repair were the return
registers of port station 7, whose clock comes latest, against the port
delays counted from the mean.

Clocks on the global routes (``scripts/check_clocks.tcl``)
----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Database
     - ``clk`` insertion, SS
     - Skew, SS
     - Skew, FF
     - ``clk_axi``, SS
   * - tree stage (``make check-clocks-tree``)
     - 282.4 to 347.6 ps
     - 65.2 ps
     - 69.8 ps
     - 293.0 to 298.0 ps
   * - global route stage
     - 285.7 to 346.9 ps
     - 61.2 ps
     - 76.8 ps
     - 294.5 to 299.4 ps

The trunk's global routes after the second session: 1,101 um on M6 and
643 um on M7, and 64 um on each layer below for the via stacks to the
buffers' pins.

The routed database judged by sign-off
--------------------------------------

``signoff run signoff/tcu.toml --only slack,electrical,clocks -D stage=routed
-j 4`` on ``routed.odb`` before any ECO:

.. code-block:: text

   fail setup/func/SS: -0.037796 ns, u_ingest.u_header_pool.g_shared[0].valid_q$_SDFF_PN0_/QN
        to u_ingest.u_header_pool.g_offer[3].row_q[0][3]$_DFFE_PP_/D; 12 of 25063 endpoints miss
   fail hold/func/SS: -0.007108 ns, scan_in[12] to u_ingest.spare_reserved_q[8]$_DFF_P_/SI; 1 endpoint
   fail slew/func/SS: 25 pins over; worst _095180_/A2 0.3555 ns (at most 0.32)
   fail slew/func/FF: 11 pins over; worst u_trunk.g_port[7].u_station.out_data[82]$_SDFF_PN0_/SE 0.3273 ns
   fail port_skew/func/SS/clk: 0.045099 ns (at most 0.04445), u_trunk.g_port[7].u_station.out_data[87]$_SDFF_PN0_/CLK
        at 0.3111, mean 0.266; 7 of 2892 port registers over
   fail slew/func/TT: 113.83 ps (at most 60), u_ingest.u_header_pool.g_offer[1].header_q[0][26]$_DFFE_PP_/CLK;
        43 of 11746 pins over

Hold passes at FF and TT. The ECO stage's first session read the same
database at SS as -37.8 ps of setup (12 endpoints, TNS -145.0 ps) and
-7.1 ps of hold: the flow and sign-off now agree to the tenth of a
picosecond, where the second full pass was 30 ps apart.

Causes found on that database:

- The slew at ``_095180_/A2`` comes from ``place10769`` (BUFx3), a placement
  buffer 106 um of wire away from its two loads.
- The clock slew is on five leaves below tap 19 whose buffers
  (``clkbuf_4_*__f_clknet_tap_19``, BUFx16f) lie 17 to 27 um east of their
  registers, with the leaf wire on the lowest layers (3.9 kOhm of wire for
  the worst leaf in the SPEF); each buffer's own output slew is 10.6 ps.
- Port station 7's return registers are latest because its return clock gate
  (ICGx1) sits at the end of a 164.6 um gate feed and drives a buffer over
  sixteen leaf buffers. In a probe at TT on the routed SPEF, an ICGx2 brought
  the latest register from 44.6 to 40.8 ps after the mean, an ICGx3 to 41.5,
  an ICGx4 to 42.7, and a BUFx24 in place of the first buffer below the gate
  made 100 registers late in place of 72.

The first ECO on this database
------------------------------

The ECO stage of commit de850e9 repaired 498 cells at FF and 75 at SS
(setup +3.3 ps, hold +10.0 ps at FF before routing). Its route stopped with
DRT-1231 at ``sg3_wr_data[111]$_DFF_P_/D`` in its second iteration; the next
session destroyed that net's wire and routed again. It was stopped in that
second route session, because the ECO stage was changed to mend the clock
leaves first (commit d4beb7b), and two routes of this block do not fit in
memory side by side (30 GB each).

The ECO of commits d4beb7b and f5e9021
--------------------------------------

The clock pass at TT moved the five leaf buffers of tap 19 by 16.6 to 26.9 um
to the centres of their loads, and made the return clock gate of port
station 7 an ICGx2; the 72 registers more than 38 ps after the mean at TT
all lie below that gate. The hold pass at FF then changed 491 cells (hold
-6.1 to +10.0 ps) and the pass at SS 75 (setup -38.3 to +3.2 ps, hold
+17.8 ps), with 2,411 nets to route.

The route stopped with DRT-1231 in the second iteration of two sessions,
first at ``sg3_wr_data[111]$_DFF_P_/D`` (the same pin as in the first ECO),
then, with that net's wire destroyed, at ``sg7_wr_mask[2]$_DFF_P_/SI``.
Destroying the named net's wire did not give the pin an access point, so the
stage was changed (commit f5e9021) to mirror each standard cell on a named
net in its place and route every net on it again; the third session ran
with that change, which the stage's driver reads afresh for each session.

The third session stopped with DRT-1231 again, at
``ent_wr_data[8]$_DFFE_PP_/D``, in its second iteration. The stage then
destroyed the wires of all 68,382 signal nets, kept their guides and routed
the whole block in 50 minutes, with no violation in the router's report.
The three stopped sessions took about 20 minutes each.

.. list-table:: ECO stage (flow's own figures, one corner a session)
   :header-rows: 1

   * - Pass
     - Setup at SS (ps)
     - Hold (ps)
     - Changes
   * - extract (routed database)
     - -37.8 (TNS -145.0)
     - -7.1 at SS
     -
   * - clock, at TT
     -
     -
     - 5 leaf buffers moved, 1 clock gate upsized; clock pin slew up to
       113.8 ps before, 72 registers over 38 ps after the mean
   * - fast
     -
     - -6.1 to +10.0 at FF
     - 245 hold buffers, 491 cells changed
   * - slow
     - -38.3 to +3.2
     - +17.8 at SS
     - 7 buffers, 9 cells resized, 75 cells changed
   * - final (whole-block route, extracted)
     - -7.0 (TNS -7.9, 2 endpoints)
     - +11.3 at SS, +5.8 at FF
     - clock pin slew up to 37.8 ps at TT, no register more than 38 ps
       after the mean (208.3 ps)

Hold buffers in all: 6,977 before routing and 245 in the ECO, 7,222.

The setup miss is the same header-pool path as on the routed database,
from ``u_ingest.u_header_pool.g_shared[0].valid_q`` to
``g_offer[3].row_q[0][3]``: the ECO's repair took it to +3.2 ps on the
incrementally routed wires, and the whole-block route that DRT-1231 forced
gave it 10 ps more of wire delay. No repair ran after that route.

Whole sign-off, first reading
-----------------------------

``signoff run signoff/tcu.toml -j 11 --record --out build/signoff/tcu`` on
the final database of commits d4beb7b and f5e9021 (31 minutes), with
``make -k -o build/flow/final.odb own-checks THREADS=3`` beside it. Verdict:
``SIGNOFF FAIL``, with 22 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, bench, crossings, design, equiv, coverage,
       gatesim, placement, grid, mutants, parasitics, corners, power, ir,
       macros, rtl, exceptions, constrained, sdc, goals
     - pass (mutants: survivor 6 noted; power 132.79 mW)
   * - clocks
     - every item passes: clock slew and port-register skew are met; the
       check failed only because ``signoff/pending`` still had its row
   * - slack
     - setup -7.0 ps at SS (2 of 25,063 endpoints); hold passes at SS, TT
       and FF in both modes
   * - electrical
     - slew over 320 ps at 15 pins at SS and TT, 25 at FF
   * - routing
     - Corner_Spacing on M2 (615), M3 (4,342), M4 (1,659), M5 (272) and
       more; "no wire has a patch"
   * - drc
     - M2.S.6 314, M3.S.6 1,929, M4.S.2 6, V1.M2.EN.2 24,311, V1.S.3 2 on
       102 of 507 windows, and 11 M2 shapes of the database missing from the
       GDS
   * - lvs
     - the same 11 missing M2 shapes

Own checks: final layout, clocks (SS and FF), scan shift, latency and the
LEF parts of the views check passed; the four-state check could not compile
(no model of the ICGx2 that the ECO put in), the bump check could not write
its file (its folder did not exist in a fresh build folder), and the views
check failed its Liberty items (below).

Causes:

- The ECO stage wrote its database after ``extract_parasitics``, which drops
  the router's patches from the wires; sign-off's routing check says so
  ("no wire has a patch"). The routed database of the second full pass,
  written before any extraction, passed routing, and its ECO database did
  not, so this, and not DRT-1231, was that pass's routing failure too.
- KLayout's DEF reader splits a wire whose first or last segment is
  shorter than half its width and draws it wrongly (warning "Joining path
  ... short-edged begin or end segments", 10 in the stream's log), which lost
  11 M2 shapes.

Fixes (commit 59e54a3): the ECO stage's database is the routed one as the
route wrote it, and its last sessions only extract and report; the GDS
stream reads each wire as one path (``joined_paths``), after which the
stream's log has no such warning; the four-state check models the ICGx2;
the bump check makes its folder. Only the ECO's last three sessions, fill,
finish and the GDS were run again (``make -o build/flow/eco.odb gds``),
on the ECO's routed database, whose content the fix does not change.

Whole sign-off, recorded
------------------------

The same command on the rebuilt final database (commit 59e54a3), then again
with ``signoff/pending`` holding only the open rows (commit 44fcf48), each
with ``--record`` and about 27 minutes on 11 cores. The second run's
verdict:

.. code-block:: text

   SIGNOFF OPEN tcu (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -7.0 ps at SS, 2 of 25,063 endpoints; hold met at SS, TT and
       FF in both modes (worst +5.3 ps)
   * - electrical
     - slew over 320 ps at 15 pins at SS and TT (worst 359.4 ps at
       ``_095180_/A2``, driven over 106 um by ``place10769``) and 25 at FF
       (worst 348.4 ps at the scan enable's pins in port station 7)
   * - clocks
     - pass: clock slew and the port registers' distance from their mean at
       every corner
   * - routing, drc, lvs
     - pass: no routing violation; no marker in a judged rule on 102 of 507
       windows; no shape of the database missing from the GDS
   * - ir
     - pass: 2.29% (16.0 mV) on VDD and 2.35% (16.4 mV) on VSS at
       ``u_checker.g_way[1].u_way.u_macro``
   * - power
     - 132.8 mW on the workload at TT
   * - coverage, mutants
     - 99.77% of lines, 99.15% of branches; 29 of 30 and 18 of 20 mutants
       caught
   * - every other check
     - pass

``runs/signoff.csv`` holds the recorded figures. Own checks, on the rebuilt
database (``make -k -o build/flow/eco.odb own-checks THREADS=3``): final
layout, four-state, clocks (``clk`` 267.3 to 325.7 ps and skew 58.4 ps at SS,
164.0 to 236.3 ps and 72.3 ps at FF), scan shift (11,746 flops, chains of
731 to 736), latency, bumps (502 points) and the checks' bad inputs pass;
the views check fails on the ``scan_out`` arcs of both models (up to
10.0 ps at SS and 9.9 ps at FF from flat timing, limit 7 ps), while its LEF
items pass. The bus plan's tables were regenerated from the same database.

Not done
--------

- No repair after the ECO's whole-block route, so the 7.0 ps setup miss and
  the slew misses stand; a second ECO round would cost another route.
- DRT-1231 in the ECO's incremental route was not cured: destroying the
  named net's wire and mirroring its cells moved it to another pin each
  session.
- A clean ``make signoff`` of one commit was not run: the stages were run as
  this record describes.
- The cause of the views check's ``scan_out`` difference was not looked
  into.

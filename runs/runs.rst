Runs
====

Each row is one run that decided something. Timing is at SS with 5% OCV and
25 ps setup uncertainty, with ideal clocks before the clock tree and
propagated clocks after it. Hold is at FF. Hold, overflow and DRC have no
figure before the clock tree and routing exist.

``runs/signoff.csv`` is written by ``signoff run signoff/tcu.toml --record``
and not edited by hand; the command's ``record`` check compares later runs
with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis, ``N_INFLIGHT`` 32 (first-synthesis.rst)
     - 45c9525
     - synthesis
     -
     -
     -
     -
     -
     - 23,075
   * - first synthesis, ``N_INFLIGHT`` 16 (first-synthesis.rst)
     - 45c9525
     - synthesis
     -
     -
     -
     -
     -
     - 21,866
   * - mapper's buffers kept (placement-buffers.rst)
     - a1a46f3
     - global placement
     - -69.7
     - -9,886
     -
     -
     -
     -
   * - RTN_LATENCY busy path (placement-busy-path.rst)
     - cfe3e68
     - detailed placement
     - -60.3
     - -444.0
     -
     -
     -
     -
   * - header pool before its register stage (placement-ingest-pool.rst)
     - 8b3903f
     - global placement
     - -75.6
     - -31,935
     -
     -
     -
     -
   * - header pool after its register stage (placement-ingest-pool.rst)
     - d66842a
     - global placement
     - -21.6
     - -1,724
     -
     -
     -
     -
   * - whole flow to detailed placement (placement-d66842a.rst)
     - d66842a
     - detailed placement
     - -6.3
     - -26.7
     -
     - 0.80 weighted congestion estimate
     -
     - 23,665
   * - clock tree and its repair (clock-tree.rst, first-full-pass.rst)
     - fd1d5dc
     - clock tree, repair
     - +0.2
     - 0.0
     - -12.0
     -
     -
     - 24,169
   * - global routing (first-full-pass.rst)
     - fd1d5dc
     - global routing
     - -140.5
     - -90,795
     - -100.6
     - 0
     -
     - 24,317
   * - detailed routing (first-full-pass.rst)
     - fd1d5dc
     - detailed routing, no database written
     -
     -
     -
     - 0
     - 0 at the router's last iteration
     -
   * - first full pass, routed, whole sign-off run (first-full-pass.rst)
     - d6e1b43
     - GDS, ``signoff run --record``
     - -156.0
     - -48,400
     - -104.0
     - 0
     - 220 markers in 2 rules of the grid's vias, on 102 of 507 windows
     - 24,315
   * - clock tree rebuilt, on its stage's global routes (first-full-pass.rst)
     - 205f352
     - clock tree; skew 116.0 ps at SS, 109.6 ps at FF
     -
     -
     -
     -
     -
     -
   * - rebuilt tree, global routing (first-full-pass.rst)
     - 205f352
     - global routing
     - -161.5
     - -46,318
     - -45.7
     - 0
     -
     -
   * - walk addresses on registers, first step (walk-address.rst)
     - 742475d
     - detailed placement
     - +2.0
     - 0.0
     -
     -
     -
     - 23,702
   * - walk addresses on registers, chain last (walk-address.rst)
     - a662427
     - detailed placement
     - +1.3
     - 0.0
     -
     -
     -
     - 23,703
   * - walk addresses on registers, global routing after a scratch stitch (walk-address.rst)
     - a662427
     - global routing
     - -163.2
     - -129,224
     - -39.6
     -
     -
     -
   * - testbench, mutants and coverage after the survivor runs (mutants.rst)
     - 39a7ee4
     - function checks only; mutants 30 of 30 and 18 of 20, coverage 99.76%
       of lines and 99.10% of branches, 0.998 entries per cycle
     -
     -
     -
     -
     -
     -
   * - supply grid variant so-ir-2, IR on the first pass's routed database (supply-grid.rst)
     - variant on 612a667
     - IR check only; VDD 3.15%, VSS 3.49%
     -
     -
     -
     -
     -
     -
   * - supply grid variant so-ir-3, IR on the first pass's routed database (supply-grid.rst)
     - variant on 612a667
     - IR check only; VDD 3.09%, VSS 4.28%
     -
     -
     -
     -
     -
     -
   * - supply grid variant so-ir-4, IR on the first pass's routed database (supply-grid.rst)
     - variant on 612a667
     - IR check only; VDD 2.74%, VSS 4.05%
     -
     -
     -
     -
     -
     -
   * - supply grid variant so-ir-5, IR on the first pass's routed database (supply-grid.rst)
     - variant on 612a667
     - IR check only; VDD 2.00%, VSS 2.53%
     -
     -
     -
     -
     -
     -
   * - supply grid variant so-ir-6, IR on the first pass's routed database (supply-grid.rst)
     - variant on 612a667
     - IR check only; VDD 2.30%, VSS 2.36%
     -
     -
     -
     -
     -
     -
   * - committed grid so-ir-7, IR on the first pass's routed database (supply-grid.rst)
     - e5d2530
     - IR check only; VDD 2.30%, VSS 2.36%
     -
     -
     -
     -
     - none judged in three windows of the grid alone
     -
   * - new floorplan and grid, whole flow to detailed placement (supply-grid.rst)
     - e5d2530
     - detailed placement
     - -3.7
     - -36.8
     -
     -
     -
     - 23,678
   * - hold repair one corner a session, chains ordered by clock leaf, on the tree of commit 205f352 (hold-repair.rst)
     - b99fbc5
     - repair after the clock tree; 6,700 hold buffers
     - +1.0
     - 0.0
     - +4.7
     -
     -
     -
   * - ECO on the first pass's routed database, before the route (eco.rst); figures on extracted wires and, for changed nets, the placement estimate
     - 5f1e757
     - ECO repair; its detailed route unfinished
     - +0.1
     - 0.0
     - -54.1
     -
     -
     -
   * - testbench on the RTL of commit 0aa42fd: disjoint issue, held pick on every ID, full header pool, OUTCOME_SELECT read (mutants.rst)
     - d2a7410
     - function checks only; mutants 30 of 30 and 18 of 20, coverage 99.77%
       of lines and 99.15% of branches, 0.998 entries per cycle
     -
     -
     -
     -
     -
     -
   * - trunk and ribs routed alone on M6 and M7, far clock gates fed from the stretch before, on the stage's global routes (clock-trunk.rst, run N)
     - 7dbe6b4
     - clock tree; ``clk`` 285.7 to 366.3 ps and skew 80.6 ps at SS, skew 84.8 ps at FF
     -
     -
     -
     -
     -
     -
   * - third full pass, routed database before the ECO (third-full-pass.rst)
     - de850e9
     - detailed route; sign-off's slack, electrical and clocks only
     - -37.8
     - -145.0
     - -7.1 at SS; FF and TT met
     - three gcells by one track after the first global route
     - 0 in the router's report
     - 23,674 (placement)
   * - third full pass, ECO with clock pass and whole-block fallback route, whole sign-off (third-full-pass.rst)
     - 59e54a3
     - GDS; ``SIGNOFF FAIL`` only on pending rows whose checks now pass, then the recorded run below
     - -7.0
     - -7.9
     - met at SS, TT and FF (+5.3); 7,222 hold buffers
     -
     - pass on 102 of 507 windows
     - 9,525.2 (cells)
   * - hold margin 20 ps before routing, tree stage of a scratch build from the third pass's global placement (release-attempt.rst)
     - ae5f620
     - repair after the clock tree; 16,480 hold buffers, RSZ-0064
     - +11.1
     - 0.0
     - +1.4 at FF
     -
     -
     -
   * - release attempt, routed database before the ECO, sign-off's slack, electrical and clocks (release-attempt.rst)
     - b86f4ce
     - detailed route; the ECO's whole-block route ended clean, and the machine stopped before its second round
     - +3.0
     - 0.0
     - -1.1 at FF at one endpoint; 7,785 hold buffers before routing
     - one gcell by one track after the first global route
     - 0 in the router's report
     - 23,599 (placement)
   * - second release attempt, routed database before the ECO, sign-off's slack and electrical (release-attempt.rst, section "Second attempt")
     - 2f7fab7
     - detailed route (175 minutes); stopped in the ECO's incremental route
     - +3.0
     - 0.0
     - met at SS, TT and FF (+5.2 at FF); 7,760 hold buffers before routing
     - not read
     - 0 in the router's report
     - 23,793 (placement)
   * - third release attempt, routed database, the flow's extraction before the ECO (release-attempt.rst, section "Third attempt")
     - ca5fc4e
     - detailed route (137 minutes at 14 threads); stopped in the ECO's whole-block route after DRT-1231
     - -9.7
     - -14.5
     - +13.5 at SS, +1.8 at FF
     - not read
     - 0 in the router's report
     - 23,790 (placement)
   * - enable tree built to its leaves, detailed placement on the third attempt's global placement (release-attempt.rst, section "The enable tree to its leaves")
     - 24713b8
     - detailed placement
     - +9.4
     - 0.0
     -
     -
     -
     - 23,800
   * - fourth release attempt, one clean ``make signoff SIGNOFF_ARGS=--record THREADS=14`` to the whole sign-off (release-attempt.rst, section "Fourth attempt")
     - 6f5a426
     - GDS, whole ``signoff run`` (SIGNOFF FAIL: clocks, electrical; open: slack) and own checks (views fail at SS)
     - -3.9
     - -3.9
     - met at SS, TT and FF (+8.1 at FF)
     - not read
     - 0 in the router's report; sign-off's DRC, LVS and routing pass
     - 9,971 (cells, sign-off's count)
   * - fifth release attempt, one clean ``make signoff SIGNOFF_ARGS=--record THREADS=14`` to the whole sign-off (release-attempt.rst, section "Fifth attempt")
     - 2b5b024
     - GDS, whole ``signoff run`` (SIGNOFF FAIL: slack and clocks, each only for its stale pending row) and own checks (views fail at SS at one comparison)
     - +9.4
     - 0.0
     - met at SS, TT and FF (+3.7 at FF)
     - not read
     - 0 in the router's report; sign-off's DRC, LVS and routing pass
     - 9,999 (cells, sign-off's count)
   * - sixth release attempt, one clean ``make signoff SIGNOFF_ARGS=--record THREADS=14`` (release-attempt.rst, section "Sixth attempt"); the ECO stage failed, so no GDS, sign-off or own checks
     - 6300df0
     - ECO (failed: setup -9.7 ps at SS after its whole-block route)
     - -9.7
     - -9.7
     - met at SS and FF (+0.9 at FF)
     - not read
     - 0 in the router's report (detailed route and whole-block route)
     - not read
   * - seventh release attempt, one clean ``make signoff SIGNOFF_ARGS=--record THREADS=14`` to the whole sign-off (release-attempt.rst, section "Seventh attempt")
     - 8cf6129
     - GDS, whole ``signoff run`` (SIGNOFF FAIL: clocks, port skew 46.2 ps at SS at port station 6) and own checks (check-clocks fails on skew 89.6 ps; views pass)
     - +4.1
     - 0.0
     - met at SS, TT and FF (+8.8)
     - not read
     - 0 in the router's report; sign-off's DRC, LVS and routing pass
     - 9,986 (cells, sign-off's count)
   * - eighth release attempt, one clean ``make signoff SIGNOFF_ARGS=--record THREADS=14`` (release-attempt.rst, section "Eighth attempt"); the ECO stage stopped on 16 slew misses at FF, so no GDS, sign-off or own checks
     - b105d97
     - ECO (failed: 16 slew violations at FF, up to 323.0 ps against 320 ps, after its second whole-block route)
     - +4.0
     - 0.0
     - met at SS and FF (+6.4 at FF)
     - not read
     - 0 in the router's report (detailed route and both whole-block routes)
     - not read
   * - ninth release attempt, one clean ``make signoff SIGNOFF_ARGS=--record THREADS=14`` (release-attempt.rst, section "Ninth attempt"); the machine was shut down during the ECO's third whole-block route, so no GDS, sign-off or own checks
     - a0496e7 (ECO of bd1a003)
     - ECO, third round (cut off)
     - +3.9
     - 0.0
     - met at SS (+16.0); FF -0.4 before the third round's repair
     - not read
     - 0 in the router's report (detailed route and two whole-block routes)
     - not read
   * - tenth release attempt, one clean ``make signoff SIGNOFF_ARGS=--record THREADS=14`` (release-attempt.rst, section "Tenth attempt"); stopped in the second ECO round, so no GDS, sign-off or own checks
     - 3352401 (ECO of 46ed1b5)
     - ECO, first round and its whole-block route
     - -7.4 (after the whole-block route)
     - -7.4
     - -7.2 at SS and -6.0 at FF after the whole-block route
     - not read
     - 0 in the router's report (detailed route and whole-block route)
     - not read
   * - tenth release attempt resumed, ``make signoff SIGNOFF_ARGS=--record THREADS=14`` in the clone's build folder (release-attempt.rst, section "Tenth attempt resumed"); SIGNOFF FAIL on ``clocks`` alone (port registers 45.9 ps from the mean at FF, limit 44.45 ps); own checks pass
     - 79f4725 (ECO of 46ed1b5 and 10c2d9e, trim of aafae33)
     - sign-off
     - +4.0
     - 0.0
     - met, +2.4 at FF (sign-off)
     - not read
     - 0 in the router's report (detailed route and three whole-block routes); sign-off DRC passes on 102 of 507 windows
     - 10,062 cells, 46,284 core (sign-off)
   * - tenth release attempt, trim stage with clock gate swaps, ``make signoff SIGNOFF_ARGS=--record THREADS=14`` in the clone's build folder (release-attempt.rst, section "Tenth attempt, port registers"); SIGNOFF FAIL on the pending row ``tcu:clocks`` alone, under which nothing failed (port registers 39.3 ps from the mean at FF); ``xcheck`` failed for want of a model of the new clock gate flavours
     - ce6e89d (ECO of 46ed1b5 and 10c2d9e)
     - sign-off
     - +4.0
     - 0.0
     - met, +2.3 at FF (sign-off)
     - not read
     - 0 in the router's report; sign-off DRC passes on 102 of 507 windows
     - 10,062 cells, 46,284 core (sign-off)
   * - the same database, ``make signoff SIGNOFF_ARGS=--record THREADS=14`` with the pending row removed and the four-state check's models widened (release-attempt.rst, section "Tenth attempt, port registers"); SIGNOFF PASS; own checks pass
     - 4df05d6 (ECO of 46ed1b5 and 10c2d9e, trim of ce6e89d)
     - sign-off
     - +4.0
     - 0.0
     - met, +2.3 at FF (sign-off)
     - not read
     - 0 in the router's report; sign-off DRC passes on 102 of 507 windows
     - 10,062 cells, 46,284 core (sign-off)

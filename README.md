# Ivinghoe-TCU

Ivinghoe-TCU is the atomic table-update commit unit of one packet pipeline in a
programmable switch. Control-plane table updates arrive as transactions on a
256-bit record stream. The unit stages them, orders transactions that write the
same entries, and commits them to the eight stage groups above it over one
pipelined trunk, so that a lookup sees all of a transaction or none of it. A
transaction that a stage rejects is rolled back unseen. The block is one flat
ASAP7 design (level `tcu`) at 1.125 GHz with 16 SRAM macros, written in
SystemVerilog and built by the project's own Yosys and OpenROAD Tcl flow.

![The routed block, macros along the south edge](runs/final.png)

The picture shows the final database of the seventh release attempt
(commit 8cf6129, RTL of commit 0c45a21): the macro row on the south edge in
data-flow order, the logic and the clock and hold buffers above it, and the
stage-group pins along the north edge.

The design is **not signed off**, and release 1.0 has not been made. The
last whole sign-off run is that of the seventh release attempt: one
`make signoff SIGNOFF_ARGS=--record THREADS=14` of commit 8cf6129 in a clean
clone beside the checkout, with an empty build folder and an empty home
folder, which went from synthesis through the GDS, the whole `signoff run`
and the own checks in 283.5 minutes (`runs/release-attempt.rst`, section
"Seventh attempt"). It gave SIGNOFF FAIL with 27 checks passed and one
failed:

- `clocks` fails on port skew: the return registers of port station 6 come
  46.2 ps after the mean clock arrival at SS (limit 5% of the period,
  44.45 ps; 47.5 ps at TT, 48.7 ps at FF). Below that station's return
  clock gate, the wire from the gated tree's root buffer to one leaf buffer
  adds 24.7 ps at TT, against 4.7 ps on the same branch at station 5. Every
  other station is within 41.9 ps.
- The own check `check-clocks` fails on the same register: skew of `clk`
  89.6 ps at SS against 80 ps. Every other own check passes, the views
  check included (largest difference 2.5 ps against 7 ps).
- Setup is met by +4.1 ps at SS and hold by +8.8 ps, with no slew or
  capacitance violation; the ECO converged, its second round routed
  incrementally without DRT-1231. `runs/signoff.csv` holds this run's
  figures.

A release needs a clean `make signoff` of a commit whose pending list
matches its result. The eighth attempt, a clean run of commit b105d97,
stopped in its ECO stage on 16 slew violations at FF (up to 323.0 ps
against 320 ps) left by its second whole-block route, so it made no GDS and
no sign-off run. That commit moves the leaf buffers of the late gated
subtrees halfway toward their root in the ECO's clock pass. On its first
whole-block ECO route, read at
TT in a probe session, port station 6's latest return register came 8.4 ps
earlier than on the seventh attempt's final database and station 5's 8.6 ps
later, because station 5's root net was routed over 62.9 um instead of
45.6 um (`runs/release-attempt.rst`, section "Eighth attempt"). From commit
b97044b the pass pulls only a subtree whose farthest leaf lies more than
20 um from its root, which on the seventh attempt's routed database is
station 6's alone; that commit has not been run through routing. The ECO's
last check still does not judge the port registers' spread.

The sixth attempt, a clean run of commit 6300df0, stopped in the ECO stage
on setup at SS (-9.7 ps) at the enable of port station 0's return clock
gate, after DRT-1231 had stopped both of its incremental routes. Commit
aebeb9f times the data paths into every clock gate enable at a derate of
1.13 before routing; on the seventh attempt's detailed route that enable
read +43.3 ps (a probe session on the trial database, which is byte for byte
the same). The fifth attempt, of commit 2b5b024, reached sign-off and
failed only on two stale pending rows, with the views check missing by
0.2 ps at one comparison.

The fourth attempt, of commit 6f5a426, reached its GDS and gave SIGNOFF FAIL
on clock slew (84.2 ps at TT), setup (-3.9 ps at SS) and a stale slew row.
The three attempts before it did not reach their GDS. The flow of commit
b86f4ce closed setup and slew on its routed database before any ECO, but its
ECO fell back to the whole-block route after DRT-1231 and the machine
stopped. The second attempt, of commit 2f7fab7, and the third, of commit
ca5fc4e, were stopped in their ECOs on a slower machine (detailed route 175
and 137 minutes, against 44.7 on the fourth attempt's machine).

Three full passes took the RTL from synthesis to the GDS
(`runs/first-full-pass.rst`, `runs/second-full-pass.rst`,
`runs/third-full-pass.rst`). Between them the clock distribution was built
three ways (the tree builder's tree, a trunk with four taps, and the trunk
with ribs routed alone on M6 and M7, `runs/clock-tree.rst` and
`runs/clock-trunk.rst`), the supply grid was rebuilt
(`runs/supply-grid.rst`), hold repair was moved to one corner a session,
repair was added on the global routes and an ECO stage on the routed
database, and the flow was made to read the port references after each
session's parasitics, which brought its slack to that of sign-off.

RTL freeze: the RTL was frozen at commit d66842a and changed after the
freeze at commits 742475d, a662427 and 0aa42fd, which put the walk's
addresses into the staging macros on registers beside them, register the
header pool's room, decode the chain at each header bank and copy the free
slot count beside the register read multiplexer, because those paths missed
setup on routed or globally routed databases (`runs/walk-address.rst`), and
at commit 0c45a21, which gives the undo log one read-select register per
bank beside its macro, because the shared select missed setup on the global
routes (`runs/global-route-repair.rst`). At commit 0c45a21, with
`N_INFLIGHT` 16, synthesis gives 57,813 cells (the 16 macros included) and
21,903 um2 of area by Yosys's count, and the core stays 372.65 x 124.20 um
at 50% utilization and 3:1 (die 385.61 x 128.52 um). A later RTL change
needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures at the SS corner (0.63 V, 100 C) with 5% OCV, 25 ps setup
uncertainty, scan flops and clock gates, unless a row says otherwise.

| Target | Limit | Result | Made by |
| --- | --- | --- | --- |
| Core clock | 889 ps | met, worst setup slack +4.1 ps at SS over 52,898 timed endpoints | whole `make signoff SIGNOFF_ARGS=--record` of commit 8cf6129, seventh release attempt (runs/release-attempt.rst) (`slack`) |
| Hold, SS, TT and FF | 8 ps uncertainty | met in both modes at every corner (worst +8.8 ps) | same run (`slack`) |
| Slew | Liberty's and the SDC's limits | met at every corner | same run (`electrical`) |
| Clock slew and port registers | 60 ps at TT; 5% of the period from the mean | clock slew 40.2 ps, no pin over; port registers **missed**: port station 6's return registers up to 46.2 ps from the mean at SS (47.5 ps at TT, 48.7 ps at FF; limit 44.45 ps), every other station within 41.9 ps | same run (`clocks`) |
| Sustained commit rate | at least 0.99 entries per cycle | 0.998 | same run (bench); also CI |
| Cells | about 50,000, `N_INFLIGHT` 16 to 48 | 57,797 after synthesis by the command's count (57,813 by Yosys's, the macros included), RTL of commit 0c45a21; 71,104 logic cells routed | same run; `scripts/check_final.tcl` on its final database |
| Starting utilization | 50% | 50% at the floorplan, 53.5% routed | `scripts/check_final.tcl`, same run |
| Outline | three times as wide as tall | core 372.65 x 124.20 um, die 385.61 x 128.52 um | same run (`goals`) |
| Staging read to farthest write port | at most 6 cycles | 5 cycles from the entry read, 6 from the header read | `scripts/check_latency.py` on the final netlist, same run (LATENCY PASS) |
| Flip at all ports | same cycle, at most 5 cycles after the decision | same cycle at all eight ports, 4 cycles | same run |
| Insertion delay | 350 ps (420 ps on `clk_axi`) | `clk` 241.2 to 330.8 ps at SS, 158.6 to 241.9 ps at FF; `clk_axi` 273.2 to 278.6 ps at SS | `scripts/check_clocks.tcl` with the final SPEF, same run |
| Skew | 80 ps | **missed**: 89.6 ps at SS, 83.3 ps at FF, latest pin at port station 6's return registers | same run |
| SLVT share | at most 35% of cells | 1.5% (1,097 of 71,104 logic cells) | `scripts/check_final.tcl`, same run |
| Static IR drop | at most 3% per rail | 2.53% (17.7 mV), the worse rail (VDD) | whole `make signoff SIGNOFF_ARGS=--record` of commit 8cf6129, seventh release attempt (runs/release-attempt.rst) (`ir`) |
| DRC, LVS, routing | no class of error beyond a stock block's | pass (DRC on 102 of 507 windows) | same run |
| Power | | 134.36 mW on the workload at 889 ps | same run |
| Coverage | 90% of lines and branches | 99.77% lines, 99.15% branches | same run |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors argued in `runs/mutants.rst`) | same run |
| Protocol models | no error | message model 18.9 million states, checker model 4.9 million (freeing IDs as the RTL does), no error; all ten planted faults caught | `make model THREADS=2` and `make model-faults THREADS=2`, commit b3885a2 |

The runs behind these figures are described in `runs/`, with the table of
runs in `runs/runs.rst`.

## Tools

The project needs these installed tools:

| Tool | Used for |
| --- | --- |
| `signoff` (1.6d) | the project's sign-off: only SIGNOFF PASS from it is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenSTA | floorplan, power grid, placement and timing |
| Verilator | the testbench (run by `signoff`) and the scan shift simulation |
| Icarus Verilog (Debian package `iverilog`) | the four-state simulation of the final netlist |
| KLayout with its Python module (`$PYTHON_EXE`) | streaming the GDS |
| Python 3 | the reference model and case generator |
| `tclsh` (Tcl 8.6) | combining the scan enable check's corners |
| rumur (Debian package) | the protocol models, outside CI |
| The ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) | cells, macros and their views |

## Testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

1. `signoff run signoff/tcu.toml --only lock,design,bench,mutants,coverage`:
   the design's JSON, the twelve testbench runs against the reference model,
   the mutation check and line and branch coverage.
2. `make flow-ci check-cases`: synthesis, floorplan, power grid, scan
   replacement and global placement, stopping on an unconstrained endpoint, a
   constraint that matches nothing, an illegal macro or an unconnected supply;
   then `scripts/check_floorplan.tcl` on the placed design (utilization,
   keep-outs, pin sides and order, macro orientation, scan flops, routing
   layers), and each check against its bad input in `tests/cases/flow/`.
3. `signoff run signoff/tcu.toml --early` on the globally placed database.

Other targets:

| Target | Does |
| --- | --- |
| `make place` | the flow through detailed placement, into `build/flow` |
| `make finish`, `make gds` | the flow on to scan stitching, the clock tree, repair, routing, fill and the final views (`final.odb`, `final.def`, `final.v`, `final.spef`), and the GDS with the SRAMs as black boxes |
| `make views` | the hand-off views in `build/views` from the final database (below); on a database copied from another build folder, add `-o build/flow/final.odb` so that make takes it as it is |
| `make signoff` | the whole flow from a clean checkout, the whole `signoff run` and every own check below; it takes hours and runs outside CI; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make own-checks` | the own checks on the final design, each also run against its bad input by `make check-final-cases` |
| `make image` | the layout picture of the placed database |
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff` alone |
| `make cases` | regenerates `tests/cases/*.hex` from `model/tcu_ref.py` |
| `make model`, `make model-faults` | the Murphi models, and each planted fault against them |

Each flow stage depends on the content of its inputs, so a fresh checkout
rebuilds what changed and nothing else. The thread count is pinned by
`THREADS` (default 4), and runs repeat exactly at a fixed count. `build/` is
where every result goes.

## Own checks

`signoff` judges the design. These scripts cover the targets that it does not
measure, each fails on a miss or when it cannot run, and each is run against
a bad input in `tests/cases/` by `make check-final-cases`.

| Check | Target | Script |
| --- | --- | --- |
| Scan shift | every flop on one of 16 chains, and a random pattern flushed through each chain in Verilator at 250 MHz | `scripts/scan_shift.py` |
| Four-state simulation | no control output unknown after reset, in Icarus on the final netlist | `scripts/xcheck.sh` |
| Latency | staging read to every write port at most 6 cycles, the flip at all eight ports in one cycle and at most 5 cycles after the decision, on the final netlist | `scripts/check_latency.py` |
| Clock tree | insertion at most 350 ps (420 ps on `clk_axi`) and skew at most 80 ps, register and SRAM clock pins, one corner per session, on the routed SPEF (`make check-clocks`) or on a stage's global routes (`make check-clocks-tree`) | `scripts/check_clocks.tcl` |
| Final layout | outline and legal density, SLVT share at most 35% of cells, north pin order and even spacing | `scripts/check_final.tcl` |
| Scan enable | every scan flop's `SE` pin and every clock gate's test enable timed from `scan_en` at SS and FF in the shift mode with the case analysis lifted, and the window after a `clk` edge in which the chip may change the enable (`make check-scan-enable`) | `scripts/check_scan_enable.tcl`, `scripts/scan_enable_window.tcl` |
| Bump points | the supply sources in `signoff/tcu.bumps.toml` equal those that `scripts/bumps.tcl` finds on the final grid | `scripts/compare_bumps.sh` (`make check-bumps`) |
| Floorplan and scan targets in CI | utilization, keep-outs, pin sides and order, macro orientation, scan flops, routing layers | `scripts/check_floorplan.tcl` |
| Hand-off views | every port slack of each Liberty model within 7 ps of flat timing on the routed netlist and SPEF at its corner, with the median within 1 ps; the LEF's pins where the database has them, the north edge in the floorplan's order, supply pins on M8 and M9 (`make check-views`, bad inputs by `make check-views-cases`) | `scripts/check_views.py` |

The block is flat, so flat timing across a hierarchy does not apply to it.

## Hand-off views

`make views` writes these files into `build/views` from the final database.
The chip team's guide to them is the *Ivinghoe-TCU integration notes*, and
the stations, layers and latency of each stage-group port are in the
*Ivinghoe-TCU bus plan*.

| File | Contents |
| --- | --- |
| `tcu.gds` | the routed block with the standard cells' layouts merged; the kit has no layout of the SRAMs, so each SRAM is an empty cell of its own name, which the chip's GDS must fill, and the chip adds its own fill, seal and bumps |
| `tcu.lef` | abstract: outline, signal pins on the floorplan's layers and positions, `VDD` and `VSS` on their M8 and M9 straps, every layer from M1 to M9 obstructed over the block |
| `tcu_ss.lib`, `tcu_ff.lib` | timing models at SS and FF, each written with its corner alone from `constraints/model.sdc` |
| `tcu_ss_min.lib`, `tcu_ff_min.lib` | their minimum-delay companions, read with `read_liberty -min`, with the earliest clock-to-output delays |
| `tcu.v`, `tcu.spef` | the routed netlist and its parasitics; one SPEF serves both corners, because the kit's extraction rules have one corner |
| `tcu_func.sdc`, `tcu_shift.sdc` | each mode's constraints with the tree built, port references written out |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the macro models |
| `tb/` | the self-checking testbench |
| `model/` | the reference model (`tcu_ref.py`) and the Murphi models |
| `constraints/` | the SDC for the functional and scan-shift modes |
| `flow/` | the flow, one script per stage |
| `scripts/` | stage stamps, the GDS stream, and the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `tests/cases/` | test inputs that the project writes |
| `doc/` | the specification and integration notes |
| `runs/` | the table of runs, their records and the layout picture |

## Open items and known weaknesses

- The design is not signed off. `signoff/pending` lists every check that
  has not passed and is not meant to pass on the next run, with its latest
  figure and cause; signoff keeps one list of open items, so there is no
  `tb/pending`. It holds no row now: the seventh attempt's one failure,
  port skew at port station 6, is meant to be met by the next run, and a
  row that nothing fails under fails a run. The views row is gone, since
  the views check passed on that run.
- Port skew and clock skew miss at port station 6's return registers
  (46.2 ps against 44.45 ps at SS; skew 89.6 ps against 80 ps, seventh
  attempt). The ECO's clock pass makes the late registers' clock gates one
  size larger and, from commit b97044b, pulls the leaves of a widely spread
  gated subtree toward its root; a leaf move changes how the router lays
  the root net, which moved station 5 by 8.6 ps on the eighth attempt. The
  stage's last check does not judge the port registers' spread.
- Release 1.0 has not been made. Of the eight clean runs
  (`runs/release-attempt.rst`), the first three did not reach their GDS
  within a session, the sixth and eighth stopped in their ECO, and the
  fourth, fifth and seventh reached sign-off and gave SIGNOFF FAIL.
- On the eighth attempt both incremental ECO routes stopped with DRT-1231,
  the block was routed whole twice, and the second whole-block route left
  16 slew violations at FF (up to 323.0 ps against 320 ps, with the scan
  enable's case analysis lifted) on one net of 100 loads that the repair
  before it had found clean. The stage repairs nothing after its last
  route, so its last check stopped the run.
- DRT-1231 still stops the ECO's first incremental route, at a pin on a net
  that the ECO did not change; the stage then routes the whole block
  (54 minutes on the seventh attempt). Its cause inside the router is not
  found.
- The ECO stage's incremental detailed route stopped with DRT-1231 (a pin
  without an access point) in every release attempt and six sessions
  before, at a different pin each time, mostly on nets that the ECO had not
  changed: the `SI` pin of an untouched `SDFHx1` register twice on the
  fourth attempt, and an `SE` pin on a scan-enable leaf net on the fifth. In
  the router's public source the message comes where a worker collects a
  pin because a routed wire of its net ends on it inside the worker's box,
  and finds none of the pin's access points inside that box. The kit's scan
  flops have their `D`, `SE` and `SI` pins on M2 as well as M1, and on the
  fourth attempt the wire at the first stop touches the `SI` shape 72 nm and
  more from its access point, so a worker box between the two would give
  the message; the router's boxes were not read, so this candidate cause is
  not shown. The stage therefore routes once incrementally, then the whole
  block on its guides (clean on both attempts that reached it), and repairs
  once more; on the fifth attempt that last repair was 17 threshold swaps
  made on the database, which needed no route.
- The tree builder leaves some leaf buffers far from some of their
  registers, which breaks the clock slew limit at TT once routed (104.1 ps
  at 66 pins on the first release attempt, 84.2 ps at 4 pins on the
  fourth). The clock tree stage moves leaf buffers to the centre of their
  registers before legalizing the tree, and the ECO's clock pass splits a
  leaf whose registers lie in two groups (from commit 128efe6): on the
  fifth attempt it read 70.9 ps at 4 pins before the ECO and 45.6 ps after.
- The clock distribution meets its limits with a small margin at FF: on the
  fifth attempt's final SPEF the skew over both clocks is 61.8 ps at SS and
  74.6 ps at FF (limit 80 ps), and the latest `clk` pin 326.5 ps at SS
  (limit 350 ps). The port stations at the east end are the latest sinks,
  because their clock gates hang on a 165 um gate feed; the ECO made the
  return gates of port stations 6 and 7 ICGx2 to bring their registers
  nearer the mean.
- Hold at FF moves far between global route and the routed wires: on the
  fifth attempt from +2.0 ps to -27.2 ps, so that the ECO's FF pass changed
  818 cells and left 1,801 nets to route (124 cells from +8.1 ps on the
  fourth). The hold repair at global route ended below its margin at FF
  there; why was not read.
- On the third full pass 7,222 hold buffers (about 10% of the logic cells)
  were added, 6,977 before routing and 245 in the ECO; on the fourth
  attempt 7,380 before routing (6,801 in the tree repair and 579 on the
  global routes), and 124 cells new or changed in the ECO's FF pass; on the
  fifth 7,366 before routing (6,906 and 460) and 818 cells in the ECO's FF
  pass. Most serve the return-bus port registers, whose inputs
  have a minimum delay of 0 at the mean clock arrival while their clocks
  arrive up to 45 ps after it, and scan links between clock leaves (2,193 of
  11,746 links).
- The header read reaches `wr_op`, `wr_table`, `wr_index`, `wr_mask` and
  `wr_ver` in exactly 6 cycles, the limit, counted from the cycle in which the
  read address is at the macro.
- Two mutants survive the testbench on the RTL of commit 0aa42fd, a return
  clock-gate enable held open and the head slot of a discarded transaction,
  and a third, the descriptor unit's fetch flag, is set aside by signoff.
  `runs/mutants.rst` argues that none of them can change a port. The runs that
  catch the recency-filter bit and the pick's hold on each in-flight ID (the
  "pending writer after rst_n" phase of `dependency_ordering`), a full header
  pool (its "header pool full after rst_n" phase) and a false dependency
  between disjoint transactions (its "disjoint issue after rst_n" phase) rest
  on the RTL's timing. The first shows nothing at the ports when a change
  moves its window out of the sweep. The other two require ingest to stop
  and a follower to overtake its writer, so they fail when their window
  leaves entirely, but the pool phase loses a header in one trial only. The
  false-dependency check allows one idle port cycle, so in one of its eight
  trials only the missing overtake shows a false dependency, and in another
  the margin is one cycle.
- `max_length` commits 0.661 entries per cycle over its window (about 0.49 in
  steady state), as the specification derives for transactions above about
  500 records.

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

The picture shows the routed database of the first full pass (flow of commit
d6e1b43, RTL frozen at commit d66842a): the macro row on the south edge in
data-flow order, the logic and clock and hold buffers above it, and the
stage-group pins along the north edge.

The design is **not signed off**. The first full pass took the frozen RTL
through scan stitching, the clock tree, repair, global and detailed routing,
fill and the GDS, and the whole `signoff run signoff/tcu.toml --record` ran
on it in both modes (`SIGNOFF FAIL`, recorded in `runs/signoff.csv`). The
function, logic, layout, LVS and constraint checks pass; setup, hold, slew,
clock slew, IR drop and DRC fail, each with its figure and cause in
`signoff/pending`. The clock tree is the main cause of the timing misses,
and the supply grid of the IR and DRC ones. `runs/first-full-pass.rst`
records the pass. The clock tree has since been rebuilt (commit 205f352) and
judged on global routes only.

RTL freeze: the RTL was frozen at commit d66842a and changed after the
freeze at commits 742475d and a662427, which put the walk's addresses into
the staging macros on registers beside them, because those paths missed
setup on the first full pass and on the rebuilt tree's global routes, and at
commit 0aa42fd, which registers the header pool's room, decodes the chain at
each header bank and copies the free slot count beside the register read
multiplexer, because those paths missed on the global routes of commit
a662427 (`runs/walk-address.rst`). At commit 0aa42fd, with `N_INFLIGHT` 16,
synthesis gives 58,226 cells (the 16 macros included) and 21,920 um2 of
area (7,460 um2 of standard cells and the macros at their Liberty area of
14,460 um2), and the core stays 372.65 x 124.20 um at 50% utilization and
3:1 (die 385.61 x 128.52 um). The routed figures below are those of the RTL
of commit d66842a. A later RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

Figures at the SS corner (0.63 V, 100 C) with 5% OCV, 25 ps setup
uncertainty, scan flops and clock gates, unless a row says otherwise.

| Target | Limit | Result | Made by |
| --- | --- | --- | --- |
| Core clock | 889 ps | WNS -6.5 ps at SS, 12 endpoints (-22.6 ps before the ECO) | `signoff run --only slack,electrical,clocks,routing,ir` on the ECO database, flow of commit 19e44b5 (runs/second-full-pass.rst) |
| Hold, SS, TT and FF | 8 ps uncertainty | -26.1 ps at FF (972 endpoints), -14.1 ps at TT, -0.6 ps at SS, at the return-bus port registers | same run |
| Slew | Liberty's and the SDC's limits | 32 pins over 320 ps at SS, 41 at FF (scan enable in the reclaim unit); clock slew 124.0 ps at TT against 60 ps at 26 pins | same run |
| Sustained commit rate | at least 0.99 entries per cycle | 0.998 | same run (bench); also CI |
| Cells | about 50,000, `N_INFLIGHT` 16 to 48 | 57,910 after synthesis by the command's count (57,926 by Yosys's, the macros included), RTL of commit a662427; for the RTL of commit d66842a, 58,255 by the command's count (58,271 by Yosys's) and 67,960 logic cells routed, 5,967 of them hold buffers | `signoff run --only size,rtl` on the placed database of commit a662427; the whole run above and `scripts/check_final.tcl` on it |
| Starting utilization | 50% | 49.8% after scan replacement, 52.5% routed | `scripts/check_final.tcl` on the routed database, flow of commit d6e1b43 |
| Outline | three times as wide as tall | core 372.65 x 124.20 um | `make floorplan`, flow of commit fd1d5dc |
| Staging read to farthest write port | at most 6 cycles | 5 cycles from the entry read, 6 from the header read | `scripts/check_latency.py` on the routed netlist, flow of commit d6e1b43 |
| Flip at all ports | same cycle, at most 5 cycles after the decision | same cycle at all eight ports, 4 cycles | same run |
| Insertion delay | 350 ps (420 ps on `clk_axi`) | 495.0 ps at SS, 396.0 ps at FF; `clk_axi` 342.6 ps at SS | `scripts/check_clocks.tcl` with the routed SPEF, flow of commit d6e1b43 |
| Skew | 80 ps | 164.4 ps at SS, 166.4 ps at FF; the rebuilt tree 116.0 ps at SS on its global routes | same run; `make check-clocks-tree` on commit 205f352 |
| SLVT share | at most 35% of cells | 1.9% (1,322 of 67,960 logic cells) | `scripts/check_final.tcl` on the routed database, flow of commit d6e1b43 |
| Static IR drop | at most 3% per rail | 2.35% (16.5 mV), passes | same run, on the routed database before the ECO; also passes on the ECO database |
| DRC | no class of error beyond a stock block's | not run on the flow of commit 19e44b5; the ECO database fails sign-off's routing check (1,108 violations left by the ECO's route), the database before it passes | same run |
| Coverage | 90% of lines and branches | 99.77% lines, 99.15% branches | `make coverage THREADS=3`, commit d2a7410 (RTL of commit 0aa42fd); passes in the whole run of the first full pass |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (the two survivors can change no port, `runs/mutants.rst`) | `make mutants THREADS=3`, commit d2a7410 (RTL of commit 0aa42fd); 28 of 30 in the whole `signoff run --record`, flow of commit d6e1b43 |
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
| `make signoff` | the whole flow from a clean checkout, the whole `signoff run` and every own check below; it takes hours and runs outside CI |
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

- The block is not signed off. The latest figures come from the flow of
  commit 19e44b5 and five of sign-off's checks (runs/second-full-pass.rst).
  Later commits merge a clock tree that routes its trunk alone on M6 and M7
  (judged only on its stage's global routes, runs/clock-trunk.rst) and one
  undo bank select register per bank (function checks only). The later stages
  still route the whole design with M4 to M7 for clocks, which can take the
  trunk back to M4 and M5. Neither change has been run through the full flow.

- The design is not signed off. `signoff/pending` lists every check that
  has not passed, with its figure and cause; signoff keeps one list of open
  items, so there is no `tb/pending`.
- Timing on the routed database misses by -156.0 ps (setup) and -104.0 ps
  (hold at FF). The clock tree was balanced on the placement estimate, but
  its upper nets are long at 20 ohm/um: `clknet_5_25__leaf_clk_regs`
  carries 68 fF of wire and delays its far leaves by up to 141 ps, and the
  routed skew is 164 ps at SS. Commit 205f352 rebuilds the tree (shorter
  segments, double-width trunk, gates balanced again on global routes),
  which reads 116 ps of skew at SS on its global routes; it has not been
  routed, and it still misses both the 80 ps skew and the 350 ps insertion
  limits, since the segment from the corner pin to the root alone takes
  166 ps at SS. On its global routes hold improves to -45.7 ps, and the
  worst setup path (-161.5 ps) is a 968 ps data path from the sequencer
  into a staging header macro's address, about 180 ps longer than the
  period allows: a logic or placement change, not a clock one.
- The supply grid is too weak and its stacked vias break the deck: static
  drop 8.98% at an SRAM and up to 5.4% at the standard cells in the west
  half (134 mW), and M6.W.2 and V7.M7.EN.1 markers where the M5-to-M8 via
  arrays span the 1.6 um M8 straps. Both need `flow/pdn.tcl` changed, which
  reruns the flow from the grid.
- The flow repairs slew only on global-route parasitics, and no repair or
  ECO runs on the routed database yet (78 pins over the slew limit).
- The flow repairs hold with the slow and fast corners loaded together,
  which gives a divided clock the slow latency up to its divider at the fast
  corner too, so some hold buffers on paths into `clk_axi` registers may not
  be needed.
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

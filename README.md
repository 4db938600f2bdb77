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

The picture shows the final database of the tenth release attempt (RTL of
commit a0496e7, flow of commit ce6e89d, `flow/image.tcl`): the macro row on
the south edge in data-flow order, the logic and the clock and hold buffers
above it, and the stage-group pins along the north edge.

The last whole sign-off run is `make signoff SIGNOFF_ARGS=--record
THREADS=14` of commit 4df05d6, the tenth release attempt with the trim stage
of commit ce6e89d. It gave **SIGNOFF PASS** at `tcu`, in both modes at SS,
TT and FF, and every own check passed on the same final database
(`make -k own-checks`, run by the same `make`). The run was made in a clone
whose build folder held the attempt's earlier stages, each taken from its
content stamp: the stages up to the detailed route of commit 3352401, the
ECO of commits 46ed1b5 and 10c2d9e, and the trim stage, fill and finish of
commit ce6e89d. Every later
commit left those stages' inputs unchanged. The design counts as signed off
when one `make signoff` from an empty build folder gives SIGNOFF PASS and
the own checks pass. That build, about 9 hours on this machine, has not been
run, so the block is not yet signed off and release 1.0 has not been made.
`runs/release-attempt.rst` records every attempt, and `runs/runs.rst`
tabulates every run.

RTL freeze: the RTL was frozen at commit d66842a. It changed after the
freeze at commits 742475d, a662427 and 0aa42fd, which put the walk's
addresses into the staging macros on registers beside them, register the
header pool's room, decode the chain at each header bank and copy the free
slot count beside the register read multiplexer, because those paths missed
setup on routed or globally routed databases (`runs/walk-address.rst`). It
changed at commit 0c45a21, which gives the undo log one read-select register
per bank beside its macro, because the shared select missed setup on the
global routes (`runs/global-route-repair.rst`), and at commit a0496e7, which
lowers `upd_ready` from the first retimed stage of `rst_n`, because the input
buffer took a record at the very edge at which its own reset acted (the
`core_reset` run fails on the RTL before it). At commit a0496e7, with
`N_INFLIGHT` 16, synthesis gives 58,145 cells (the 16 macros included) and
21,906 um2 of area by Yosys's count, and the core stays 372.65 x 124.20 um
at 50% utilization and 3:1 (die 385.61 x 128.52 um). A later RTL change
needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures at the SS corner (0.63 V, 100 C) with 5% OCV, 25 ps setup
uncertainty, scan flops and clock gates, unless a row says otherwise.

| Target | Limit | Result | Made by |
| --- | --- | --- | --- |
| Core clock | 889 ps | met, worst setup slack +4.0 ps at SS over 52,898 timed endpoints (the path ends at an undo SRAM's address, so the figure is an estimate) | whole `make signoff SIGNOFF_ARGS=--record` of commit 4df05d6, tenth release attempt with the trim stage of commit ce6e89d (runs/release-attempt.rst) (`slack`) |
| Hold, SS, TT and FF | 8 ps uncertainty | met in both modes at every corner (worst +2.3 ps at FF) | same run (`slack`) |
| Slew | Liberty's and the SDC's limits | met at every corner | same run (`electrical`) |
| Clock slew and port registers | 60 ps at TT; 5% of the period from the mean | met: clock slew 50.2 ps, no pin over; port registers at most 37.1 ps from the mean at SS, 37.0 ps at TT and 39.3 ps at FF (limit 44.45 ps) | same run (`clocks`) |
| Sustained commit rate | at least 0.99 entries per cycle | 0.998 on the RTL of commit a0496e7 | `make ci` of commit 4890d32 (`bench`) |
| Cells | about 50,000, `N_INFLIGHT` 16 to 48 | 58,145 after synthesis by Yosys's count, the macros included (58,129 by sign-off's count); 72,578 logic cells routed | `scripts/check_final.tcl` (the own checks of the same run) |
| Starting utilization | 50% | 50% at the floorplan, 53.7% routed | `scripts/check_final.tcl`, same checks |
| Outline | three times as wide as tall | core 372.65 x 124.20 um, die 385.61 x 128.52 um | sign-off run of commit 4df05d6 (`goals`) |
| Staging read to farthest write port | at most 6 cycles | 5 cycles from the entry read, 6 from the header read | `scripts/check_latency.py` on the final netlist (the own checks of the sign-off run of commit 4df05d6, LATENCY PASS) |
| Flip at all ports | same cycle, at most 5 cycles after the decision | same cycle at all eight ports, 4 cycles | same checks |
| Insertion delay | 350 ps (420 ps on `clk_axi`) | `clk` 265.3 to 326.7 ps at SS, 164.0 to 235.7 ps at FF; `clk_axi` 272.6 to 277.4 ps at SS | `scripts/check_clocks.tcl` with the final SPEF, same checks |
| Skew | 80 ps | met: 61.3 ps at SS, 72.4 ps at FF over both clocks | same checks |
| SLVT share | at most 35% of cells | 1.7% (1,267 of 72,578 logic cells) | `scripts/check_final.tcl`, same checks |
| Static IR drop | at most 3% per rail | 2.35% (16.5 mV) on VSS, the worse rail; 2.29% (16.0 mV) on VDD | whole `make signoff SIGNOFF_ARGS=--record` of commit 4df05d6 (runs/release-attempt.rst) (`ir`) |
| DRC, LVS, routing | no class of error beyond a stock block's | pass (DRC on 102 of 507 windows) | same run |
| Power | | 134.72 mW on the workload at 889 ps | same run |
| Coverage | 90% of lines and branches | 99.77% lines (1,324 of 1,327), 99.15% branches (584 of 589) on the RTL of commit a0496e7 | `make ci` of commit 4890d32 (`coverage`) |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 on the RTL of commit a0496e7 (survivors argued in `runs/mutants.rst`) | `make ci` of commit 4890d32 (`mutants`) |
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

- The design is not signed off until one `make signoff` from an empty build
  folder gives SIGNOFF PASS; the passing run of commit 4df05d6 resumed from
  content-stamped stages. `signoff/pending` holds no row.
- The port registers' spread is met with little room: 39.3 ps from the mean
  at FF against 44.45 ps, at port station 6's return registers, whose clock
  gate already has the fastest flavour. Their clock comes over a gate feed
  whose wire adds 33.7 ps at FF, and the next step is a shorter feed, which
  needs a route.
- `scan_in` keeps 2.3 ps of hold slack at FF in the functional mode and
  3.9 ps in shift mode (sign-off run of commit 4df05d6).
- The ECO routes each round's changes with the whole block on its guides
  (the incremental route is not tried, because DRT-1231 stopped it in every
  attempt, at pins on nets the ECO had not changed, and its cause inside
  the router was not found). A whole-block route moves hold and setup at
  single endpoints by up to 16 ps, so the ECO repairs and routes up to
  three rounds, and the trim stage repairs what the last route leaves by
  threshold swaps in place (on the tenth attempt one hold swap, FF hold
  -0.8 to +2.4 ps, and four clock gate swaps). On this machine a
  whole-block route takes 95 to 105 minutes, so a clean run takes about
  9 hours. The ECO resumes after the last round that a run of the same
  inputs finished.
- The trim stage can only slow a data cell that is not already of the
  slowest flavour, or speed a clock gate that is not already of the
  fastest, and registers and clock buffers are left alone, so a miss on a
  path of such cells stays.
- Repairing FF hold to 20 ps instead of 10 ps in the ECO's first round
  inserted 7,848 hold buffers on the tenth attempt's routed database, so the
  margin stays 10 ps (commit 46ed1b5).
- A scan chain can end on a register far from its port: on the ninth and
  tenth attempts chain 10 ends on `u_ingest.u_reclaim.close_seq_q[5]`, about
  380 um of wire from its port buffer, and the stitch stage misses setup in
  shift mode by 148.1 ps until the slew repair at global route buffers that
  wire.
- The tree builder leaves some leaf buffers far from their registers, which
  broke the clock slew limit at TT on the first and fourth attempts. The
  clock tree stage moves leaf buffers to the centre of their registers, and
  the ECO's clock pass splits a leaf whose registers lie in two groups.
- About 7,000 hold buffers (about 10% of the logic cells) are added before
  routing. Most serve the return-bus port registers, whose inputs have a
  minimum delay of 0 at the mean clock arrival while their clocks arrive up
  to 45 ps after it, and scan links between clock leaves.
- The header read reaches `wr_op`, `wr_table`, `wr_index`, `wr_mask` and
  `wr_ver` in exactly 6 cycles, the limit, counted from the cycle in which the
  read address is at the macro.
- Three mutants survive the testbench on the RTL of commit a0496e7: the
  descriptor unit's fetch flag, a return clock-gate enable held open and the
  head slot of a discarded transaction. `runs/mutants.rst` argues that none
  of them can change a port. The runs that catch the recency-filter bit and
  the pick's hold on each in-flight ID, a full header pool and a false
  dependency between disjoint transactions rest on the RTL's timing, and
  some of their trials have a margin of one cycle (`runs/mutants.rst`).
- The `core_reset` check of a late `upd_ready` catches one only while the
  input buffer is not full, and only groups 1, 3, 4 and 5 have operations
  in flight at the assertion of `rst_n`; `stat_irq` at reset is checked by
  the `fatal_restore` run alone.
- `max_length` commits 0.661 entries per cycle over its window (about 0.49 in
  steady state), as the specification derives for transactions above about
  500 records.

# Ivinghoe-TCU

Ivinghoe-TCU is the atomic table-update commit unit of one packet pipeline in a
programmable switch. Control-plane table updates arrive as transactions on a
256-bit record stream. The unit stages them, orders transactions that write the
same entries, and commits them to the eight stage groups above it over one
pipelined trunk, so that a lookup sees all of a transaction or none of it. A
transaction that a stage rejects is rolled back unseen. The block is one flat
ASAP7 design (level `tcu`) at 1.125 GHz with 16 SRAM macros, written in
SystemVerilog and built by the project's own Yosys and OpenROAD Tcl flow.

![The placed block, macros along the south edge](runs/placed.png)

The picture shows the placed database of commit d66842a: the macro row
on the south edge in data-flow order, the logic above it, and the stage-group
pins along the north edge.

The design is **not signed off**. The flow ends at detailed placement. Scan
chain stitching, the clock tree, hold repair, routing, GDS and the whole
sign-off run are still to come, and every sign-off check that needs them is
listed in `signoff/pending`.

## Targets and results

Figures at the SS corner (0.63 V, 100 C) with 5% OCV, 25 ps setup
uncertainty, scan flops and clock gates, unless a row says otherwise.

| Target | Limit | Result | Made by |
| --- | --- | --- | --- |
| Core clock | 889 ps | placed WNS -6.3 ps, TNS -26.7 ps (ideal clocks, no tree) | `make place`, commit d66842a |
| Sustained commit rate | at least 0.99 entries per cycle | 0.998 | signoff bench, workload run, commit d66842a |
| Cells | about 50,000, `N_INFLIGHT` 16 to 48 | 58,162 at first synthesis (`N_INFLIGHT` 16); 59,821 standard cells placed | first synthesis, commit 45c9525; `make place`, commit d66842a |
| Starting utilization | 50% | 49.8% after scan replacement, 51% after placement repair | `make place`, commit d66842a |
| Outline | three times as wide as tall | core 372.65 x 124.20 um | `make place`, commit d66842a |
| Staging read to farthest write port | at most 6 cycles | 4 register stages by construction; not measured on a routed netlist | the plan, Trunk |
| Flip at all ports | same cycle, at most 5 cycles after the decision | same cycle on every run of the testbench; 3 register stages by construction | signoff bench, commit d66842a |
| Insertion delay, skew | 350 ps (420 ps on `clk_axi`), 80 ps | no clock tree yet | none |
| SLVT share | at most 35% of cells | 11 cells (0.02%); 98.9% of cells are LVT | `make place`, commit d66842a |
| Static IR drop | at most 3% per rail | not analysed yet | none |
| Coverage | 90% of lines and branches | 99.8% lines, 99.1% branches | signoff coverage, commit d66842a |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants, commit d66842a |
| Protocol models | no error | message model 18.9 million states, checker model 4.6 million, no error | `make model`, commit f83fe15 |

The runs behind these figures are described in `runs/`, with the table of
runs in `runs/runs.rst`.

## Tools

The project needs these installed tools:

| Tool | Used for |
| --- | --- |
| `signoff` (1.6d) | the project's sign-off: only SIGNOFF PASS from it is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenSTA | floorplan, power grid, placement and timing |
| Verilator | the testbench (run by `signoff`) |
| Python 3 | the reference model and case generator |
| rumur (Debian package) | the protocol models, outside CI |
| The ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) | cells, macros and their views |

## Testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

1. `signoff run signoff/tcu.toml --only lock,design,bench,mutants`: the
   design's JSON, the twelve testbench runs against the reference model, and
   the mutation check.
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
| `make image` | the layout picture of the placed database |
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff` alone |
| `make cases` | regenerates `tests/cases/*.hex` from `model/tcu_ref.py` |
| `make model`, `make model-faults` | the Murphi models, and each planted fault against them |

Each flow stage depends on the content of its inputs, so a fresh checkout
rebuilds what changed and nothing else. The thread count is pinned by
`THREADS` (default 4), and runs repeat exactly at a fixed count. `build/` is
where every result goes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the macro models |
| `tb/` | the self-checking testbench |
| `model/` | the reference model (`tcu_ref.py`) and the Murphi models |
| `constraints/` | the SDC for the functional and scan-shift modes |
| `flow/` | the flow, one script per stage |
| `scripts/` | stage stamps and the floorplan and scan check |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `tests/cases/` | test inputs that the project writes |
| `doc/` | the specification and integration notes |
| `runs/` | the table of runs, their records and the layout picture |

## Open items and known weaknesses

- No clock tree, scan stitching, routing or GDS yet, so most sign-off checks
  cannot run; `signoff/pending` lists them. signoff keeps one list of open
  items, so there is no `tb/pending`.
- The insertion and skew measurement script, the four-state reset simulation,
  the scan shift simulation and the latency checks on the routed netlist are
  not written yet.
- Four mutants survive the testbench. Three are judged unobservable at the
  ports (a recency-filter bit that only adds a false dependency, a return
  clock-gate enable, the head slot of a discarded transaction). The pick's
  hold of a candidate that becomes blocked is caught only by one timing-bound
  trial on some versions of the RTL, and needs a sturdier run.
- `max_length` commits 0.661 entries per cycle over its window (about 0.49 in
  steady state), as the specification derives for transactions above about
  500 records.
- The block is flat, so flat timing across a hierarchy does not apply.

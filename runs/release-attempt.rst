Release attempts
================

Four clean ``make signoff`` runs were started as the release run, of
commits b86f4ce, 2f7fab7, ca5fc4e and 6f5a426; the first three did not reach
their GDS, and the fourth is described in the section "Fourth attempt:
commit 6f5a426". The first is
described from here to the section "Second attempt: commit 2f7fab7".

The release run is one ``make signoff SIGNOFF_ARGS=--record THREADS=10`` of
commit b86f4ce, in a fresh clone with an empty build folder and an empty
home folder, meant to go from synthesis through the GDS, the whole sign-off
run and the own checks with no database copied in and no stage run by hand.
Two earlier starts were stopped: that of commit 3d3b99e in synthesis,
because the scan-enable script failed on the same stage of a scratch build
(it matched the port stations' names without their escaped brackets), and
that of commit 5b12577 in the tree stage, because of the hold margin
(below).

Route shifts measured on the third full pass
--------------------------------------------

Every register data pin's and output's slack was written on the third full
pass's global route database with its estimate and on its detailed route
with the extracted SPEF (``scripts/endpoint_slack.tcl``), and compared with
``scripts/endpoint_shift.py``:

.. code-block:: text

   ### global route -> extracted route, setup at SS
   Worst 200 of the earlier stage: slack +0.0 to +20.2 ps there
     shift later - earlier: mean +16.6 ps, median +20.5, 10th percentile +0.7, 5th -6.9, least -37.8, most +35.5
   Worst 200 of the later stage: slack -37.8 to +34.0 ps there
     shift later - earlier: mean -5.7 ps, median +0.4, 10th percentile -37.4, 5th -40.5, least -43.6, most +27.5
   ### global route -> extracted route, hold at FF
   Worst 200 of the earlier stage: slack +9.9 to +11.3 ps there
     shift later - earlier: mean -0.1 ps, median -0.6, 10th percentile -3.5, 5th -4.2, least -9.5, most +15.9

All 958 endpoints that lost more than 20 ps are in the header pool. The clock
arrivals fell by 18.3 ps on average with a standard deviation of 2.9 ps, so
the clock terms of the worst path moved by 1 ps. Its data path
(``g_shared[0].valid_q`` to ``g_offer[3].row_q[0][3]``) grew by 41.6 ps, on
two nets that routed with 38% and 12% more load than their estimate:

.. code-block:: text

   global route:  1   8.9  177.1   77.4  977.7 v _089401_/Y (AOI221x1_ASAP7_75t_L)
                  2  20.0   57.7   72.9 1054.6 v place10844/Y (BUFx5_ASAP7_75t_L)
                                94.1   25.8 1080.4 v _089403_/A2 (AOI21x1_ASAP7_75t_L)
   extracted:     1  12.3  226.5   99.1  985.7 v _089401_/Y (AOI221x1_ASAP7_75t_L)
                  2  22.3   63.8   78.2 1070.1 v place10844/Y (BUFx5_ASAP7_75t_L)
                               118.1   34.1 1104.3 v _089403_/A2 (AOI21x1_ASAP7_75t_L)

The clock wires are estimated at the platform's clock resistance while the
trunk is routed on M6 and M7, but the estimate errs by the same amount at
launch and capture, so it was left alone. The header pool's estimate was
calibrated instead: the repairs on estimated wires time the data paths into
its registers at a late derate of 1.10 (``derate_header_pool``), which read
the worst path at -38.8 ps on the same global routes, against -37.8 ps
extracted. The margins and their derivation are in the design plan, section
"Repair margins".

Stages of the release run up to the ECO
---------------------------------------

Flow figures, timing at SS unless the row says FF. The repairs before routing
time the header pool at the calibrated derate, so their setup figures are
the calibrated ones; the row for global route also gives the figure without
it (``scripts/endpoint_slack.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Time
     - Notes
   * - synthesis
     -
     -
     - 1 min
     - 57,813 cells, 21,903 um2 (Yosys's count, macros included)
   * - detailed placement
     - +9.8
     -
     - 3 min
     - 23,599 um2, 51%; the eight station buffers of the scan enable at
       x = 106.8 to 347.5 um, 147 to 316 enable pins each
   * - scan stitch
     - +12.6
     -
     - 4 min
     - 11,746 flops in chains of 731 to 736
   * - tree and its repair
     - +11.1
     - +10.8 at FF, +13.9 at SS
     - 10 min
     - 7,239 hold buffers (2,144 at SS, 5,095 at FF); 2,241 of 4,959
       scan links left across clock leaves
   * - global route
     - +11.2 (without the derate: +14.6, header pool +51.0)
     - -6.7 at FF at one endpoint, +15.4 at SS
     - 22 min
     - 546 more hold buffers; one gcell over capacity by one track after
       the first route
   * - detailed route
     -
     -
     - 71 min
     - no violation in the router's report

The hold miss at global route is ``u_ingest.u_header_pool.entry_header[581]``
at FF, where the hold repair at FF may not add a buffer because its setup
slack at FF is under 200 ps (``fast_hold_setup_margin_ps``).

``signoff run signoff/tcu.toml --only slack,electrical,clocks -D stage=routed
-j 3`` on the release run's routed database, before its ECO:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 218 s
           fail pending/*: nothing fails under the pending row tcu:electrical: remove the row
   OPEN  slack        34 of 36 items passed, 219 s
           fail hold/func/FF: -0.001132 ns (at least 0), u_ingest.u_header_pool.entry_id[45]$_DFFE_PP_/QN
           to u_staging.g_bank[2].entry_row_q[3]$_DFFE_PP_/SI; 1 of 25063 endpoints miss
           fail hold/shift/FF: -0.001132 ns (at least 0), the same endpoint

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 2404 s
           fail slew/func/TT: 104.06 ps (at most 60), u_ingest.u_header_pool.g_offer[1].header_q[0][18]$_DFFE_PP_/CLK;
           66 of 11746 pins over
           fail slew/shift/TT: the same pin
   figures: period_ns=0.889 setup_slack_ns=0.00299 hold_slack_ns=-0.001132

Setup passes in both modes at every corner (+3.0 ps at SS), and no pin
breaks the slew or capacitance limits: the electrical check fails only
because the pending row ``tcu:electrical`` no longer has a miss under it.
Hold misses by 1.1 ps at one scan input at FF. The port registers are within
their distance of the mean, and the clocks check fails only on clock slew at
TT below leaf buffers that the tree builder left far from their registers,
which the ECO's clock pass is there to mend. The flow's ECO read the same database at +3.0 ps of
setup at SS with no slew violation at SS or FF, against -37.8 ps and 25 slew
violations on the third full pass.

Changes against the third full pass
-----------------------------------

- **Margins.** Setup 10 ps from placement to global route (0 before),
  5 ps in the ECO; hold 12 ps before routing (10 before), 10 ps in the ECO;
  slew and capacitance 20% before routing and 5% in the ECO (0 before);
  nets over 100 um get a repeater.
- **Slew at FF.** The global route stage and the ECO repair slew and
  capacitance at FF as well as at SS.
- **Scan enable.** ``flow/scan_enable.tcl`` chains one ``BUFx6f`` per port
  station from the pin buffer along the port-station band, each at the centre
  of its station's scan flops, before ``repair_design``. On the third full
  pass the branch into port station 7 was one ``BUFx24`` repeater with
  21.3 ps at its output and 348.4 ps at the farthest enable pin, where the
  repair at FF found nothing to do.
- **Scan outputs.** Each chain's last flop drives its ``scan_out`` through a
  buffer beside the flop and a second one beside the pin. The Liberty model
  leaves out the wire between an output and its driver, and on the third
  full pass ``scan_out[12]`` had 43.2 ps of such wire, which made its model
  arcs up to 10 ps faster than flat timing.
- **ECO.** After a whole-block route the stage extracts the new wires, repairs
  at FF and SS again and routes those changes incrementally. When that route
  does not finish, the whole-block route's database stands. The stage then
  records the misses at SS and FF (setup, hold, and slew with the scan
  enable's case analysis lifted) and fails, writing no database, on a miss
  that ``signoff/pending`` does not list.

A hold margin of 20 ps was tried first, on the tree stage of a scratch build
from the third pass's global placement: 11,612 endpoints at FF fell under it
and the repair inserted 16,480 hold buffers (6,638 with 10 ps) with
RSZ-0064, so the first release run was stopped at the tree stage and the
margin set to 12 ps.

The ECO's second round and its verdict were run on a copy of the third
pass's whole-block route before the release run. The round read setup
-7.0 ps at SS and changed 1,569 cells at FF (705 repeaters on wires over
100 um, which that database had never been repaired for, and 43 hold
buffers) and 190 at SS, which left setup at +6.7 ps and hold at +18.5 ps
before routing. ``repair_design`` warns that a limit under 111 um at FF and
151 um at SS costs wire delay (RSZ-0065); the limit is set for slew, and the
paths that it lengthens are repaired for setup after it. Its verdict passed with the
pending list and failed with a copy of the list without
``tcu:electrical``:

.. code-block:: text

   ECO: setup -7.0 ps at slow, an open item of signoff/pending (tcu:slack)
   Error: judge.tcl, 3 ECO: 15 slew and 0 capacitance violations at slow, 25 slew and 0
   capacitance violations at fast; the stage writes no database

DRT-1231
--------

The three pins that stopped the third pass's ECO routes
(``sg3_wr_data[111]``, ``sg7_wr_mask[2]`` and ``ent_wr_data[8]``) were
looked at on the repaired database against the routed one. No cell within
1 um across or one row above and below each pin's cell was new, moved,
resized or mirrored, and ``check_placement`` passed after each repair. The
pins lie in the port-register rows at the north edge, where every site
around them holds a port register, an input or output buffer or a hold
buffer. The router's pin access reported no pin without an access point
(``#stdCellPinNoAp = 0``) and each error came in its second iteration,
10% to 40% in, when it ripped up wires near the ECO's changes. The cause
inside the router was not found. The stage therefore keeps its fallback,
and the margins are meant to leave the ECO few changes.

The ECO of the release run
--------------------------

.. list-table:: ECO stage (flow's own figures, one corner a session)
   :header-rows: 1

   * - Pass
     - Setup at SS (ps)
     - Hold (ps)
     - Changes
   * - extract (routed database)
     - +3.0
     - +11.0 at SS
     - no slew or capacitance violation at SS
   * - clock, at TT
     -
     -
     - clock pin slew up to 104.1 ps, 78 pins over 50 ps, 30 registers
       more than 38 ps after the mean; 11 leaf buffers of taps 19 and 22
       moved 7.5 to 36.2 um, the return gate of port station 6 made an
       ICGx2; 12 cells
   * - fast
     - 182.9 at FF
     - -56.5 at FF (87 endpoints) before, +10.1 after
     - 129 hold buffers and 5 repeaters, 299 cells, 578 nets
   * - slow
     - +3.0 before, +6.1 after
     - +11.8 at SS
     - 4 cells
   * - route, three sessions
     -
     -
     - DRT-1231 in each; 735, 855 and 987 nets to route

The hold miss at FF came from the clock pass: the moved leaf buffers' wires
were destroyed and estimated from placement, and their registers' hold
moved with them. Sign-off had read hold at FF -1.1 ps on the routed database.

The three route sessions stopped with DRT-1231:

.. code-block:: text

   [ERROR DRT-1231] Pin u_trunk.g_port\[6\].u_station.out_data\[24\]$_SDFF_PN0_/SE does not have access point
   [ERROR DRT-1231] Pin u_ingest.u_header_pool.g_offer\[1\].header_q\[1\]\[34\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin sg3_wr_data\[12\]$_DFF_P_/SI does not have access point

The first came in the router's initial pass, three minutes into the
session. Every net of that flop (``CLK``, ``D``, ``QN``, ``SE`` on
``scan_en_station_6`` and ``SI``) still had its wire on the repaired
database, so the ECO had not changed it, and no cell within 1 um of it was
new or moved. The second and third sessions mirrored every cell on the named
net, 147 flops of port station 6 in the second, and started from 3,190 and
3,320 violations; both stopped in their second iteration. The whole-block
route on the guides then started 75 minutes into the stage and ended about
an hour later with no violation in the router's report. The machine was shut
down as the second round's extraction began, so the second round, fill,
finish, the GDS, the whole sign-off run, the views and the own checks were
not run, and the integration notes and bus plan were not regenerated. The
build folder was lost with the machine.

The pins that stop the route are on nets that the ECO did not change, in
each session a new one. One reading that fits every case seen is that the
router gives access points only to the instances whose nets it has to route,
and stops when a repair near the ECO's changes rips up a routed net of
another instance; this has not been checked in the router's source or by a
probe.

Leaf buffers in the clock tree stage
------------------------------------

The tree stage now moves each leaf buffer that lies more than 10 um from the
centre of its registers there before legalizing the tree
(``clock_leaf_reach_um``). Run on the release run's scan-stitched database
in a scratch build, it moved 27 leaf buffers by 10.2 to 36.0 um, among them
the eleven of taps 19 and 22 that the ECO's clock pass had moved on the
routed database, and the four below the return gate of port station 6.

Judged on the global routes against the release run's own:

.. list-table::
   :header-rows: 1

   * - Global route figure
     - Release run (b86f4ce)
     - Leaf buffers centred
   * - Register clock pin slew at SS, worst (a probe session on the estimate)
     - 121.7 ps, 91 pins over 60 ps, 45 over 90 ps
     - 77.3 ps, 3 pins over 60 ps, none over 90 ps
   * - ``clk`` skew, SS and FF (``scripts/check_clocks.tcl``)
     - 90.5 ps and 108.3 ps
     - 74.9 ps and 77.4 ps
   * - ``clk`` insertion, latest at SS
     - 370.2 ps
     - 354.7 ps
   * - Setup at SS (calibrated), hold at SS and FF
     - +11.2 ps, +15.4 ps, -6.7 ps
     - +9.9 ps, +16.5 ps, +8.4 ps
   * - Hold buffers before routing
     - 7,785
     - 7,760

The clock figures on the global routes read about 18 ps high, as measured
above, so the insertion over 350 ps there is not a miss on the routes. The
change was not routed: it enters the next release run.

Second attempt: commit 2f7fab7
==============================

The flow of commit 92e79f5 (leaf buffers centred in the tree stage) with the
ECO routing its changes in one incremental session before it falls back to
the whole-block route (commit 2f7fab7) was started as the release run: one
``make signoff SIGNOFF_ARGS=--record THREADS=10`` in a fresh clone, with an
empty build folder and an empty home folder. It ran on a replacement machine
(15 cores, Xeon at 2.0 GHz), where the multi-threaded stages took 2 to 2.5
times as long as on the earlier one: global route 41 minutes against 22, and
detailed route 175 minutes against 71. The run could not reach its GDS and
sign-off within the session, and it was stopped in the ECO (below). Every
figure up to global route equals that of the scratch build in which the leaf
centring was judged (section "Leaf buffers in the clock tree stage").

.. list-table:: Stages of the second attempt (flow's own figures, timing at SS unless the row says FF)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Time
     - Notes
   * - synthesis
     -
     -
     - 1.3 min
     - 57,813 cells
   * - detailed placement
     - +9.8
     -
     - 3.9 min
     - 23,793 um2, 51%
   * - scan stitch
     - +12.6
     -
     - 7.4 min
     -
   * - clock tree
     -
     -
     - 15.5 min
     - 27 leaf buffers moved, up to 36.0 um, to the centre of their registers
   * - tree repair
     - +11.4
     - +12.9 at SS, +7.5 at FF
     - 11.1 min
     - 7,262 hold buffers (2,204 at SS, 5,058 at FF)
   * - global route
     - +9.9
     - +16.5 at SS, +8.4 at FF
     - 41.2 min
     - 498 more hold buffers, 1,732 repeaters
   * - detailed route
     -
     -
     - 175.5 min
     - no violation in the router's report, no antenna violation
   * - ECO, extract
     - +3.0
     - +11.1 at SS
     -
     - no slew or capacitance violation at SS
   * - ECO, clock pass at TT
     -
     -
     -
     - clock pin slew up to 67.2 ps, 3 pins over 50 ps (104.1 ps and 78
       pins on the first attempt); one leaf buffer moved 9.1 um, the return
       gate of port station 6 made an ICGx2; 2 cells
   * - ECO, FF pass
     - +173.2 at FF
     - +3.3 at FF before, +10.0 after
     -
     - 140 cells, 240 nets (299 cells on the first attempt); after it the
       flow's report at FF lists 13 slew violations: the scan-enable pins of
       12 ``sg7_wr_data`` and ``sg7_wr_mask`` output registers at up to
       330.1 ps (limit 320 ps), and the input of one of the repair's own
       buffers at 320.1 ps
   * - ECO, SS pass
     - +11.0
     - +10.3 at SS
     -
     - 10 cells

``signoff run signoff/tcu.toml --only slack,electrical,clocks -D stage=routed
-j 2`` on the second attempt's routed database, before its ECO:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 830 s
           fail pending/*: nothing fails under the pending row tcu:slack: remove the row
   OPEN  electrical   11 of 13 items passed, 827 s
           fail slew/func/FF: 13 pins over; worst sg7_wr_data[42]$_DFF_P_/SE 0.3301 ns (at most 0.32),
           sg7_wr_data[33]$_DFF_P_/SE 0.3301 ns (at most 0.32)
           fail slew/shift/FF: the same pins

Setup and hold pass in both modes at every corner: setup +3.0 ps at SS (at
the write port of the undo log's bank 3 macro, a path through a macro with
typical views only, so an estimate), hold +11.1 ps at SS, +11.8 ps at TT and
+5.2 ps at FF in the functional mode, and +10.5, +12.2 and +5.2 ps in shift
mode. The header pool is no longer among the worst paths. The 13 slew
misses are the pins that the ECO's report listed: the scan-enable pins of
the ``sg7`` output registers at the east end, on the enable tree that
``repair_design`` builds from the pin buffer on the west edge (the station
buffers serve only the port stations' own registers). The global route
stage repairs slew at FF with a 20% margin on the estimate, but its slew at
these pins was not written, so how much the route added is not known. The
ECO's repair at FF did not change them, and why was not found. On the
routed database the enable pin of ``sg7_wr_data[42]`` is one of 51 loads of
a ``BUFx16f`` (``load_slew15366``, a buffer of the slew repair) spread over
27 um along the north edge, and that buffer is itself one of 65 loads of a
``BUFx24``; neither Liberty nor the constraints limit fanout. That these
pins miss at FF and not at SS was not explained.

The layout picture ``runs/routed-2f7fab7.png`` is of this routed database
(``flow/image.tcl``, reduced to 1,000 pixels wide).

The ECO's route
---------------

The ECO's repairs changed 152 cells and left 320 nets to route, all with
guides. The one incremental session ran through the router's first pass in
46 minutes (1,261 violations at its end, in the router's count), which is
where the first attempt's first session had stopped with DRT-1231 after
three minutes, and it was 40% into the next iteration, at 1,046 violations
and with no DRT-1231, when the run was stopped so that the session could end
with its records. Whether the session ends clean, and the ECO's second
round, fill, the GDS, the whole sign-off run, the views and the own checks,
were therefore not run on this commit.

DRT-1231, read in the router's source
-------------------------------------

In OpenROAD's public source of the detailed router
(``FlexDRWorker::initNet_term_helper``), DRT-1231 is raised where a routing
worker builds a pin of a net in its box and finds none of the pin's access
points inside the box. In an incremental route a worker also takes the nets
already routed through its box, and it finds their pins from the points
where their wires end on a pin shape inside the box. A pin that a routed
wire reaches inside the box, but whose access points (as this session's pin
access computes them) all lie outside it, therefore stops the route, however
far that net is from the ECO's changes. That fits the errors seen: untouched
nets, a new pin each session, in the first pass or later ones. This reading
was not checked against the installed build's source, nor on a named pin.

A probe tested whether the error needs the ECO's changes at all: on a copy
of the second attempt's routed database, the wires of every 60th signal net
(1,163 nets) were destroyed with the placement unchanged, and the design was
routed incrementally. It reached 10% of the first pass in 9 minutes with no
violation and no DRT-1231, and then stopped at its 20 GB address-space limit
(set so that it could not starve the attempt's own ECO beside it), so it
decided nothing.

The back end on the second attempt's routed database
----------------------------------------------------

To try the stages after the ECO before a release run reaches them, the
second attempt's routed database was copied in as the ECO's output, in a
fresh clone of commit ca5fc4e with an empty build folder, and
``make -k -o build/flow/eco.odb views own-checks THREADS=4`` ran fill,
finish, the GDS, the views and the own checks on it (about 40 minutes,
beside the third attempt's first stages). The database has no ECO, and its
station enable buffers carry the names of the flow before commit ca5fc4e.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - final layout
     - pass: utilization 53.5%, density, SLVT share 1.5%, pin order
   * - clocks
     - pass: skew over both clocks 73.0 ps at SS and 76.2 ps at FF (limit
       80 ps), insertion 162.9 to 239.1 ps at FF
   * - latency, bumps
     - pass
   * - four-state simulation (``xcheck``)
     - fail: Icarus Verilog stops on ``scan_en_station_0`` to ``_7``, each
       declared as a net and as an instance
   * - scan shift
     - fail: Verilator stops on the same names ("Instance has the same name
       as variable")
   * - views, LEF parts and FF
     - pass; at FF the model's port slacks are within 4.6 ps of flat timing
       (11,020 compared); the ``scan_out`` arcs, 10 ps off on the third
       full pass, are no longer among the differences at either corner
   * - views, SS
     - fail: 12 slacks of ``sg0_rtn_data`` inputs, rise only, 7.0 to 8.5 ps
       off (limit 7 ps)
   * - bad inputs of the final and views checks
     - every bad input rejected, except the three whose own checks could not
       compile the netlist (above)

The station enable buffers were created with the names of their nets. The
netlist then declares each name twice, which both simulators refuse, and
the SPEF names both in its name map, so the parasitics reader reads the
net's nodes (``scan_en_station_0:815``) as pins of the buffer and drops them
(STA-1652, over 1,000 warnings on the ECO's reading of that SPEF). Commit
ca5fc4e names the buffers ``scan_en_buffer_<n>``; the third attempt is the
first run with it.

At SS the model times ``sg0_rtn_data[107]`` rising 8.4 ps more kindly than
flat timing (setup 947.7 ps against 939.3 ps; hold -100.7 against -92.7 ps).
In the flat netlist the port drives a hold buffer (``BUFx2``) part-way
along its wire to the input buffer (12 fF of load on each side), and that
buffer's output slew is 99 ps. The comparison's ``BUFx4`` driver reaches the port 3.2 ps later into
the routed wire than into the model's lumped pin capacitance (26.1 against
22.9 ps), and the model's arc, taken at the driver's slew, is 5.2 ps shorter
than the flat path from the port. Both parts point at the same cause: a weak
hold buffer on the port's own wire makes the path sensitive to the input
slew, which the model's table reproduces only in part. This was read on one
port; the other eleven were not opened.

The sg7 enable pins and the ECO's slew repair
---------------------------------------------

On the second attempt's database at FF, after the ECO's clock pass, the
enable reaches ``sg7_wr_data[42]`` through a chain of 27 buffers of the
slew repair (``BUFx16f`` and ``BUFx24``, each driving 40 to 68 loads and the
next one), 2.47 ns after the pin. The last one drives 51 loads through a net
with 13.1 fF of wire and 5,012 ohm of resistance in its extracted SPEF, 382
ohm per fF against 186 for the estimate's signal wire (median over the
block's 13,147 nets above 2 fF: 166; 90th percentile: 381). Its output slew
is 14.8 ps and the far pins' 330.1 ps. With that session's parasitics,
``repair_design -verbose`` reported 2 slew violations and inserted 4
buffers on 6 nets, none of them on this net, while the timer counted the 13
violations before and after. So the ECO's repair does not see the slew that
the extracted wire gives these pins; how the repair weighs a net's
parasitics was not read in its source. From commit ca5fc4e these registers
hang on their station's enable buffer, so this net no longer exists.

Third attempt: commit ca5fc4e
=============================

Commit ca5fc4e puts each stage group's output registers on their port
station's enable buffer (313 enable pins per station buffer, 482 at
stations 0 and 4), names the station buffers apart from their nets, lets
the ECO repair a corner only where it misses a limit, and skips the router
when no net lost its wire. It was started as the release run 7 minutes into
a session, on the same machine as the second attempt: one
``make signoff SIGNOFF_ARGS=--record THREADS=14`` in a fresh clone, with an
empty build folder and an empty home folder.

.. list-table:: Stages of the third attempt (flow's own figures, timing at SS unless the row says FF)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Time
     - Notes
   * - synthesis
     -
     -
     - 1.4 min
     - 57,813 cells
   * - global placement
     - +9.4
     -
     - 7.5 min
     -
   * - detailed placement
     - +11.1
     -
     - 4.9 min
     - 23,790 um2, 51%
   * - scan stitch
     - +11.7
     -
     - 10.4 min
     -
   * - clock tree
     -
     -
     - 22.5 min
     -
   * - tree repair
     - +10.6
     - +16.9 at SS, +7.5 at FF
     - 10.8 min
     -
   * - global route
     - +9.7
     - +12.4 at SS, +6.1 at FF
     - 47.6 min
     -
   * - detailed route
     -
     -
     - 137.3 min
     - no violation in the router's report (first pass 29 minutes and 27,001
       violations, second 38 minutes and 4,936)
   * - ECO, extract
     - -9.7
     - +13.5 at SS
     -
     - 18 slew violations at SS
   * - ECO, clock pass at TT
     -
     -
     -
     - clock pin slew up to 82.2 ps, 2 pins over 50 ps; two leaf buffers
       moved 2.4 and 4.0 um, the return gate of port station 7 made an
       ICGx2; 3 cells
   * - ECO, FF pass
     - +179.1 at FF
     - +1.8 at FF before, +10.0 after
     -
     - 57 slew violations before and after (repair_design found 7); 120
       cells, 150 nets
   * - ECO, SS pass
     - -4.8 before, +13.1 after
     - +14.0 at SS
     -
     - 18 slew violations before and after (repair_design found 6); 8 cells
   * - ECO, incremental route
     -
     -
     - 56 min
     - 233 nets; first pass 23 minutes (1,268 violations), second 26
       minutes (432); stopped with DRT-1231 a minute into the third

Stage times include the back-end trial above, which ran beside the first
stages. Global route took 47.6 minutes at 14 threads against 41.2 at 10 on
the second attempt; detailed route 137.3 against 175.5.

The slew misses after the ECO's repairs are all scan-enable pins. At SS they
are 18 output registers of port station 7 (``out_data``, up to 326.6 ps); at
FF the same registers up to 341.1 ps, 18 ``sg6_wr_data`` registers, the
enable pins of port stations 5 and 6, and the input of port station 7's
enable buffer. Moving the stage groups' output registers onto their station's
buffer took the misses off the ``sg7`` registers and put them on the
stations' own trees, which ``repair_design`` builds below each station
buffer on the estimate; as on the second attempt, the ECO's repair does not
act on them.

The route stopped with:

.. code-block:: text

   [ERROR DRT-1231] Pin u_checker.u_filter.bank0_q\[486\]$_DFF_P_/SE does not have access point

an enable pin on one of ``repair_design``'s enable nets (``net15316``), as
the first of the first attempt's three stops was (an enable pin of port
station 6). Of the four pins named by DRT-1231 in the release attempts,
three are scan-enable pins and one a scan input, all on scan flops; the
enable nets are among the block's largest signal nets (up to 68 loads each on the
second attempt's database), whose wires cross many of the router's worker
boxes. That fits the reading of the router's source above, and it is one
more reason to keep each enable net small; it was not tested. The whole-block route on the guides then started. With the
second round's repair and route still to come and the GDS and sign-off
after them, the run could not end within the session, so it was stopped
16 minutes into that route, 5 hours 19 minutes after its start. Fill, the
GDS, sign-off, the views and the own checks were not run on this commit.

Three attempts at the slew class
--------------------------------

The slew misses at the scan-enable pins have now had three attempts at the
routed database:

1. Commit b86f4ce: one buffer per port station, a 20% slew margin and a
   100 um wire limit before routing, repair at FF. No pin broke the slew
   or capacitance limit on the routed database.
2. Commit 2f7fab7 (the same flow, leaf buffers of the clock centred): 13
   pins at FF, up to 330.1 ps, on the ``sg7`` output registers on
   ``repair_design``'s tree from the pin buffer.
3. Commit ca5fc4e (those registers on their station's buffer): 18 pins at
   SS, up to 326.6 ps, and 57 at FF, up to 341.1 ps, on the stations' own
   trees.

Each time the ECO's ``repair_design`` left the misses as they were. The
cause found is that the enable trees are built by the repair on the
placement estimate, while their routed nets come out with up to twice its
resistance per unit of capacitance (section "The sg7 enable pins and the
ECO's slew repair"), and the ECO's repair does not see the extracted slew.
The next flow builds the enable tree to its leaves by script (below), so
that no enable pin hangs on a net that the repair sized on the estimate.

The enable tree to its leaves
-----------------------------

``flow/scan_enable.tcl`` now builds the enable tree down to leaf buffers:
each station buffer drives only the next station's buffer and a root buffer
(``BUFx12f``) beside it, the root drives the station's leaf buffers
(``BUFx4f``), and every enable pin of the block, in the stations and
outside them, hangs on a leaf buffer that drives at most 24 pins of one
compact group (halved across the longer side until small enough), placed at
their centre. ``repair_design`` builds only the tree from the pin buffer to
the 512 leaves outside the stations. It was judged at detailed placement
only: the place stage was run on a copy of the third attempt's globally
placed database, and the slews of every enable pin (scan flops and clock
gates) and of the script's buffer inputs were read on the placement
estimate and again with twice the estimate's wire resistance, the ratio
that the sg7 net of the second attempt was extracted with. The third
attempt's own placed database was read the same way.

.. list-table:: Enable slews at detailed placement (pins over 100 ps, worst)
   :header-rows: 1

   * - Reading
     - Third attempt (station buffers)
     - Leaf tree
   * - Estimate, FF
     - 1,437 pins; 24 over 256 ps; worst 264.2 ps
     - 220 pins; none over 256 ps; worst 203.1 ps
   * - Twice the resistance, FF
     - 5,381 pins; 78 over 320 ps; worst 504.4 ps
     - 393 pins; 34 over 320 ps; worst 375.4 ps
   * - Estimate, SS
     -
     - 292 pins; none over 256 ps; worst 221.6 ps
   * - Twice the resistance, SS
     -
     - 527 pins; 30 over 320 ps; worst 375.9 ps

The worst pins left are the clock gate and ``sg7_wr_op`` registers of port
station 7, whose leaf group spans more than its neighbours, and the inputs
of the easternmost block leaves (``scan_en_leaf_buffer_block_509`` and
``_510``, 191.5 ps on the estimate at FF and 368.4 ps with twice the
resistance), which hang on ``repair_design``'s upper tree. The 256 ps is
the limit less the placement repair's 20% margin. With twice the
resistance the leaf tree still breaks 320 ps at 34 pins, so it is not yet
shown to close the class; it has not been routed.

For the views' miss at SS, a candidate is to keep hold buffers off the
wire between each input port and its port buffer (for instance by marking
those nets untouchable during hold repair), so that the port's own wire
sees only the port buffer and the hold buffers hang on the port buffer's
strong output. It has not been tried.

On the third attempt's own global routes (commit ca5fc4e), read the same way
at FF with the global routes' layer RC, no enable pin is over 320 ps
(worst 254.2 ps, at a header-pool register, just under the limit less the
20% margin), and with twice the layers' resistance 1,155 are. The routed
database then had 57 over the limit at FF. The estimate at global route is
therefore kinder than the extracted wires on these nets, and twice the
resistance is harsher; the routed count lies between the two readings.

The leaf tree to global route
-----------------------------

The flow of commit 24713b8 was run from detailed placement to global route
(``make global_route THREADS=14``) in a fresh clone whose build folder held
copies of the third attempt's databases up to global placement, which the
change does not touch.

.. list-table:: Leaf tree against the third attempt (flow's own figures, timing at SS unless the row says FF)
   :header-rows: 1

   * - Stage
     - Third attempt (ca5fc4e)
     - Leaf tree (24713b8)
   * - detailed placement, setup
     - +11.1 ps
     - +9.4 ps
   * - scan stitch, setup
     - +11.7 ps
     - +0.8 ps (worst path into the undo log's bank 3 macro)
   * - tree repair, setup; hold at SS and FF
     - +10.6 ps; +16.9 ps, +7.5 ps
     - +10.2 ps; +12.8 ps, +9.1 ps
   * - global route, setup; hold at SS and FF
     - +9.7 ps; +12.4 ps, +6.1 ps
     - +9.4 ps; +16.6 ps, +8.1 ps
   * - hold buffers (tree repair, global route)
     -
     - 6,801 and 579
   * - stage times (tree, repair, global route)
     - 22.5, 10.8, 47.6 min
     - 14.2, 8.2, 36.7 min

The stitch figure is on ideal clocks before the tree and its repair; the
setup and hold after them are level with the third attempt's. The slower
times of the third attempt's first stages include the back-end trial that
ran beside them.

Read on the global routes at FF as for the third attempt above, the leaf
tree has 312 enable pins over 100 ps (7,127 on the third attempt) and none
over 320 ps (worst 245.3 ps); with twice the layers' resistance, 118 over
320 ps (1,155), worst 441.7 ps (450.6 ps). The worst pins are now the inputs
of the easternmost block leaves (``scan_en_leaf_buffer_block_511``), on the
upper tree that ``repair_design`` builds; the count is the enable pins of
scan flops and clock gates and the inputs of the script's buffers.

A detailed route of this flow (``make detail_route THREADS=14`` in the same
clone, started at 16:58 UTC on 2026-12-23) was lost with its machine, which
was replaced, after about 40 minutes of the route; no figure of it was read.

Fourth attempt: commit 6f5a426
------------------------------

Commit 6f5a426 is the flow of commit 24713b8 (the leaf enable tree) with two
changes to the ECO stage: at SS, setup is first repaired by threshold swaps
alone, and the cells so changed keep their wires, since the kit's three
threshold flavours of a cell differ only in their implant layers (the LEF
macros of ``NAND2x1`` in the three flavours were compared and differ only in
those layers' obstructions); the full repair runs only where a limit still
misses after the swaps. At FF, hold is repaired only where it misses. On a
scratch copy of the third attempt's routed database (commit ca5fc4e), the
SS pass with swaps first took setup from -4.8 ps to +13.1 ps by swaps of 4
cells; its 18 slew misses then ran the full repair (2 buffers, 12 nets'
wires destroyed). That copy was not routed.

The run is ``make signoff SIGNOFF_ARGS=--record THREADS=14`` in a fresh clone
with an empty build folder and an empty home folder, started at 17:45 UTC on
2026-12-23 on a replacement machine of the same kind (15 cores, 47 GB).

The run reached its GDS and ran the whole sign-off and the own checks,
with no database copied in and no stage run by hand. It gave **SIGNOFF
FAIL**, so it is not the release run.

.. list-table:: Fourth attempt, stages (flow's own figures; setup at SS unless the row says FF)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold at SS, FF
     - Time
   * - synthesis to scan insertion
     -
     -
     - 0.6, 0.2, 1.0, 0.1 min
   * - global and detailed placement
     - +9.4 ps
     -
     - 2.6, 2.1 min
   * - scan stitch
     - +0.8 ps
     -
     - 4.5 min
   * - clock tree, tree repair
     - +10.2 ps
     - +12.8 ps, +9.1 ps
     - 8.2, 5.2 min
   * - global route
     - +9.4 ps
     - +16.6 ps, +8.1 ps
     - 28.0 min
   * - detailed route
     -
     -
     - 44.7 min, no violation in the router's report
   * - ECO, extract (routed SPEF)
     - -9.8 ps
     - +9.9 ps at SS
     - no slew or capacitance violation at SS
   * - ECO, clock pass at TT
     -
     -
     - clock pin slew up to 85.2 ps, 4 pins over 50 ps; the leaf buffer
       ``clkbuf_4_9__f_clknet_tap_19`` "moved 11.3 um", and the return gates
       of port stations 6 and 7 made ICGx2
   * - ECO, FF pass
     - +176.4 ps at FF
     - -6.8 ps at FF before, +10.0 ps after
     - 18 slew violations before and after; 124 cells, 202 nets
   * - ECO, SS pass
     - -9.8 ps before, +15.9 ps after
     - +14.5 ps at SS
     - 5 threshold swaps
   * - ECO, incremental route
     -
     -
     - about 10 minutes; 1,056 and 389 violations in the first two
       iterations, then DRT-1231 at ``sg7_wr_mask[2]$_DFF_P_/SI``
   * - ECO, whole-block route on the guides
     -
     -
     - about 40 minutes, no violation in the router's report
   * - ECO, second round on those wires
     - -3.9 ps before, +6.5 ps after 14 threshold swaps
     - +12.7 ps at SS, +8.1 ps at FF
     - no slew or capacitance violation at SS or FF
   * - ECO, incremental route of the second round
     -
     -
     - 32 nets; DRT-1231 at ``u_checker.head_q[104]$_DFFE_PP_/SI`` in the
       router's third iteration, so the whole-block route's database stood
   * - ECO, final (whole stage 99.6 min)
     - -3.9 ps
     - +12.7 ps at SS, +8.1 ps at FF
     - no slew or capacitance violation; clock pin slew at TT up to
       84.2 ps, 4 pins over 50 ps

.. list-table:: Fourth attempt, sign-off (``signoff`` 1.6d, whole run with ``--record``)
   :header-rows: 1

   * - Check
     - Result
   * - clocks
     - FAIL: clock slew at TT 84.2 ps (limit 60 ps) at
       ``u_ingest.u_header_pool.g_offer[1].header_q[1][40]$_DFFE_PP_/CLK``,
       4 of 11,746 pins over, in both modes
   * - electrical
     - FAIL only because ``signoff/pending`` still carried the slew row:
       "nothing fails under the pending row tcu:electrical". No slew or
       capacitance limit is broken; the slew class is closed by the leaf
       enable tree
   * - slack
     - OPEN: setup -3.9 ps at SS, 1 of 25,063 endpoints
       (``rtn_latency[0]$_SDFFE_PN0P_/QN`` to
       ``u_trunk.g_port[0].u_station.u_rtn_gate.u_icg/ENA``); hold met
       (+8.1 ps worst)
   * - lock
     - N/A in this run: the locked limits were not found from the clone's
       folder. ``signoff run signoff/tcu.toml --only lock`` in the main
       checkout on the same configuration passes
   * - every other check
     - PASS (24 in all): size, structure, bench (0.998 entries per cycle),
       crossings, equiv, design, coverage, gatesim, grid, lvs, mutants,
       placement, parasitics, corners, power (134.46 mW), macros, drc (102
       of 507 windows), rtl, ir, routing, exceptions, constrained, sdc,
       goals

The figures went to ``runs/signoff.csv`` in the run's clone, and were
copied to the repository with this record.

Own checks on the same final database: ``check_final`` passes (all
checks), ``xcheck`` passes, ``check_clocks`` finds every clock figure within
its limit at SS and FF, the scan shift simulation passes (98 s), the latency
check passes, and the bump comparison passes (502 points). The views check fails at SS:
ten comparisons at five ``sg0_rtn_data`` ports (102, 105, 107, 110, 111)
differ by up to 7.8 ps against 7 ps; FF passes (11,020 port slacks within
7 ps, largest 4.5 ps). The ``scan_out`` arcs no longer differ. The bad-input
cases of the final-database and views checks were all rejected (13 and 3).
The run ended at 22:00 UTC, 4 hours 15 minutes after its start, with make's
exit status 2 from the sign-off and the views check.

Three findings of this run, each read on its databases:

1. **The threshold swaps lost their wires.** Inside the incremental global
   route that ``repair_round`` opens, the global router marks the nets of
   a swapped cell as changed, and the route's end destroys their wires: 14
   swaps left 32 nets to route. A probe on the whole-block route's database
   swapped one inverter alone (its nets kept their wires) and one inside an
   incremental global route (both nets lost theirs at its end). Outside an
   incremental global route the resizer's first swap crashed in the global
   router's database callback (signal 11 in ``GlobalRouter::addDirtyNet``).
   Commit 9c519c0 therefore finds the swaps in one session, writes them to a
   list, and makes them in the next session on the database alone, before
   any timing.
2. **The clock pass's move did nothing.** The leaf
   ``clkbuf_4_9__f_clknet_tap_19`` drives four ``g_offer[1].header_q``
   registers near x = 166 um and four ``row_q`` registers beside itself
   near x = 189 um, 22.6 um apart (92.7 um of wire, 66.0 um of it on M3).
   The buffer stood at the same place in the routed database and in every
   ECO database after the move: with every other cell locked, the legalizer
   put it back in the only free sites near, its own. Commit 128efe6 splits
   such a leaf (loads in two groups more than 10 um apart along one axis):
   a copy of the buffer on the same input net drives the far group from its
   centre, and the stage reports how far legalization took each buffer. On
   a copy of this run's routed database at TT the split buffer was
   legalized 6.3 um from its place, the leaf's eight pins read 8.3 to
   14.5 ps on the placement estimate, and no clock pin of the block was
   over 50 ps (worst 45.4 ps). That copy was not routed.
3. **DRT-1231 at scan inputs again.** Both stops were at the ``SI`` pin of
   an untouched ``SDFHx1`` register on an untouched net. For
   ``sg7_wr_mask[2]$_DFF_P_`` no cell within 3 um in its row or the rows
   beside it was new or changed, its stored preferred access point (M2) was
   the same before and after the repair, and ``check_placement`` on the
   repaired database was clean. The kit's ``SDFHx1`` has its ``D``, ``SE``
   and ``SI`` pins on M2 as well as M1 (the ``SE`` shape spans 1.02 um of
   the 1.35 um cell), and the routed wire of net ``_008959_`` touches the
   ``SI`` shape on M2 at x = 332.289 to 332.312 um, 72 nm and more from the
   access point at x = 332.217 um. A router worker whose box holds that
   contact but not the access point would then find the pin without an
   access point. That is the candidate cause; the router's box at the stop
   was not read, so it is not shown.

A scratch trial (not a release figure) took this run's whole-block route
with the 14 swaps made on the database (commit 9c519c0's way) through the
ECO's last passes, fill, finish, GDS and ``signoff run``: the router was not
run (no net without its wires), the flow read setup +6.5 ps at SS and hold
+8.1 ps at FF, and sign-off's slack check passed every item ("nothing fails
under the pending row tcu:slack"); clocks failed as above, since that copy
had no leaf split.

A second scratch trial ran the ECO stage of commit 128efe6 (swaps made on
the database, and the leaf split) on a copy of this run's routed database,
at 14 threads. Its clock pass split the leaf (the copy of the buffer
legalized 6.3 um from its place, the original 0.6 um) and made the same two
clock gates ICGx2; its FF pass changed 166 cells (124 in the release run)
and left 595 nets without wires; its SS pass found 5 swaps (setup -9.8 ps to
+15.9 ps) and made them on the database with no net losing its wires. Its
incremental route stopped with DRT-1231 at the same pin as the release run,
``sg7_wr_mask[2]$_DFF_P_/SI``, in the router's third iteration (1,790 and
394 violations in the first two), although the two routes had different
nets to route (595 against 268). The stop is therefore tied to that pin and
the router's iteration, not to the nets that the ECO changed, which fits the
candidate cause above. The trial then went on to the whole-block route.

That trial's whole-block route ended, and its ECO's last passes read on the
final wires: setup +5.7 ps and hold +13.8 ps at SS, hold +8.7 ps at FF, 9
slew violations at FF (none at SS), and clock pin slew at TT up to 45.3 ps
with no pin over 50 ps (84.2 ps in the release run). Its fill, GDS and
sign-off had not run when the session ended.

Fifth attempt: commit 2b5b024
=============================

Commit 2b5b024 carries, against the fourth attempt, the threshold swaps made
on the database (commit 9c519c0), the leaf split in the ECO's clock pass
(commit 128efe6), and two changes of its own:

- Hold repair holds the net from each data input to its port buffer, so
  that its buffers go after the port buffer. On the placed database of this
  commit at FF (a probe session, not a stage of the run), a plain
  ``repair_timing -hold -hold_margin 30`` left 43 input ports driving a hold
  buffer; with the nets held, one port drove a cell other than its
  ``BUFx4`` (``scan_en``, whose own pin buffer is a ``BUFx16f``). This is
  the candidate fix of the views miss at SS on the five ``sg0_rtn_data``
  ports, each of which drove a hold buffer as its only load.
- The ECO's FF and SS passes, after ``repair_design``, put a buffer
  halfway between a driver and the centre of those of its load pins that
  miss the slew limit on the routed parasitics, since ``repair_design``
  judges each net on its estimate and left such misses as they were on the
  second and third attempts. In the probe session above, with the slew
  limit set to 150 ps to make misses, it read 17,676 violations, inserted
  1,820 buffers and left 14,147, most of them at pins whose driver, not its
  wire, sets the slew; so the step was seen to run and to act, and its
  effect on the routed database's few misses is not known yet.
  ``record_misses`` writes the violators behind the counts that the stage is
  judged on to ``reports/eco_misses_<corner>_electrical.rpt``.

It was started as the release run 36 minutes into a session, on a newly
replaced machine: one ``make signoff SIGNOFF_ARGS=--record THREADS=14`` in a
fresh clone beside the main checkout, with an empty build folder and an
empty home folder, at 02:41 UTC.

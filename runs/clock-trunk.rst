Clock trunk with ribs and taps
==============================

The clock tree of commit 205f352 was the tree builder's tree with patches: a
buffer at the clock pin, the builder's trunk and root at the centre of the
sinks, and the clock gates moved to balance their branches. On its stage's
global routes (``make check-clocks-tree``) it read:

.. code-block:: text

   slow: FAIL clk insertion 335.7 to 451.7 ps over 11614 pins, limit 350 ps
         FAIL clk skew 116.0 ps, limit 80 ps
         pass clk_axi insertion 414.9 to 418.9 ps over 87 pins, limit 420 ps

The 190 um from the pin to the tree's root took 166 ps at SS, through
buffers every 40 um, which is about 60 ps per 100 um where a repeated
``BUFx16f`` on M6 needs about 43. This record follows the structures that
replaced it. Each was built from the stitched database of the first full pass
(``/var/cache/tcu-build/flow/stitched.odb``) by the clock tree stage run by
hand on 2 threads, with the script of the commit or a copy of it changed as
the row says. Figures marked "placement" are the stage's own report on the
placement estimate (M5 resistance for clock wires); figures marked "global
routes" are from ``scripts/check_clocks.tcl`` on the stage's database, as
``make check-clocks-tree`` runs it, unless the row names the stage's own
report.

Structure 1: taps on the trunk, the tree builder's trees below
---------------------------------------------------------------

A trunk of ``BUFx16f`` SLVT repeaters every 100 um runs from the pin along
the route that the final script also uses (east to the column, north to the
band's mean height, east along the band). The sinks were cut into eight
groups of 1,050 along it, each with a tap buffer on the trunk and a tree of
the tree builder below it. The eastern tap's registers came out at 407 ps on
the placement estimate before any padding. The trunk took 50 to 67 ps per
repeater, since each stretch also carried two taps, and below each tap the
tree builder put a root, a split between clock gates and registers and two
levels, about 110 ps:

.. code-block:: text

     3   31.9   33.9   66.7   96.9 ^ clkbuf_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
     2   16.7   20.6   42.2  214.3 ^ clkbuf_tap_4/Y (BUFx16f_ASAP7_75t_SL)
     1    3.0    9.7   22.2  236.5 ^ clkbuf_regs_3_/Y (BUFx16f_ASAP7_75t_SL)
     4   19.2   22.4   20.6  257.1 ^ clkbuf_0_clknet_tap_4_regs/Y (BUFx16f_ASAP7_75t_SL)
     7   30.5   31.2   32.9  290.1 ^ clkbuf_2_3__f_clknet_tap_4_regs/Y (BUFx16f_ASAP7_75t_SL)
    30   19.9   24.6   32.5  322.6 ^ clkbuf_leaf_12_clknet_tap_4_regs/Y (BUFx12f_ASAP7_75t_SL)

The run stopped before global routing in the gate balancing of that script.
Its padding had also miscounted: a repeater inserted in front of a tap reads
faster, not slower, until the parasitics are estimated again, because the
edited nets have none. The padding now counts its repeaters from a fixed step
and estimates the parasitics after each pass.

The same structure with smaller groups (28 taps of about 300, clock gates on
ribs of their own, the tree builder's full trees below the taps) read 465 ps
of mean ungated arrival after padding and 511 ps for the latest register on
the placement estimate. With 21 taps and the gates on the trunk, the eastern
tap alone read 429 ps before padding. More taps load the trunk more, and each
tree still adds three levels.

Structure 2: express trunk, ribs and flattened taps
---------------------------------------------------

The trunk's repeaters (every 80 um) drive only the next repeater and ribs
placed beside them. Each rib drives up to three taps along its stretch, and
each stretch's clock gates hang on a gate rib that takes the repeater's input,
one stage earlier. Below each tap the tree builder's root and branch level
are removed, so the tap drives the leaf buffers. Ribs and then taps are padded
with ``BUFx2`` SLVT repeaters to the eastern rib.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - D
     - 21 taps, padding per tap, all non-leaf clock nets on M6 and M7
     - placement: ungated mean 313.3 ps; global routing still in its
       overflow passes after 10 minutes, stopped
   * - G
     - ribs padded first, taps to the ribs' target, clock layers M4 to M7
     - placement: ungated mean 336.9 ps, latest 363.9 ps; global routes
       (stage report): ungated mean 391.1 ps, latest 465.6 ps
   * - I
     - 28 taps, at most three per rib, non-leaf clock nets on M6 and M7,
       trunk 0.16 um wide
     - placement: mean 342.1 ps; global routing stopped with GRT-0229
   * - I2
     - as I with the trunk at minimum width and double spacing
     - see below
   * - I3
     - as I2 with groups of about 200
     - see below

G showed three faults, each fixed before I. Its trunk was routed on M4 and M5
(guides by layer on the trunk's nets: M4 118, M6 1), because the router's
clock layer range was M4 to M7 and an incremental route of the trunk's nets
with M6 and M7 did not change their layers. Its gate balancing had moved
clock gates onto padding nets, whose ``BUFx2`` drove four gates at 128 ps of
slew:

.. code-block:: text

     5   22.7  127.9   65.8  313.6 ^ clkbuf_tap_7_pad0/Y (BUFx2_ASAP7_75t_SL)
    16   45.3   43.4   35.5  412.1 ^ clkbuf_0_u_trunk.g_port[1].u_station.op_gated_clk/Y (BUFx16f_ASAP7_75t_SL)

And when a pad was removed on the global routes, the gate on its net lost its
clock, which the check reported:

.. code-block:: text

   Error: check_clocks.tcl, 73 sg0_wr_data\[0\]$_DFF_P_/CLK is reached by 0 clocks

Padding nets are no longer candidates for a gate, a removed pad hands all its
loads to its input, and the stage stops unless every clock gate is reached
from the clock pin.

With every non-leaf clock net held to M6 and M7 and the trunk 0.16 um wide,
the first global route stopped:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (343, 145) usage=65461 limit=3400

With every non-leaf clock net held to M6 and M7 and the trunk at minimum
width with double spacing (run I2), the first global route was still in its
overflow passes after 30 minutes and was stopped. That range takes in about
150 nets beside the trunk: the taps, the gated trees' roots and the padding
chains, which stand stacked beside their rib buffers. The router gives a
clock layer range only to all clock nets that drive no register pin at once,
so the script keeps the flow's range of M4 to M7 (run I4), and the trunk is
then routed on M4 and M5.

Run I4 (commit 6e9e4f9) on its stage's global routes:

.. code-block:: text

   slow: FAIL clk insertion 342.2 to 437.5 ps over 11614 pins, limit 350 ps
              latest   u_trunk.g_port[1].u_station.out_data[10]$_SDFF_PN0_/CLK
         FAIL clk skew 95.4 ps, limit 80 ps
         pass clk_axi insertion 385.8 to 391.3 ps over 87 pins, limit 420 ps
         FAIL skew over both clocks 95.4 ps, limit 80 ps
   fast: pass clk insertion 218.6 to 309.8 ps over 11614 pins, limit 350 ps
         FAIL clk skew 91.2 ps, limit 80 ps
         pass clk_axi insertion 237.4 to 243.9 ps over 87 pins, limit 420 ps

The ungated registers' mean is 365.3 ps on the global routes (342.1 ps on the
placement estimate), the ribs lie within 19 ps of each other after padding,
and the latest registers are gated ones in the port stations.

Structure 3: the trunk routed alone on M6 and M7
------------------------------------------------

The runs below were built from the stitched database of the integrated run
of commit aca67c8, which carries the RTL of commit 0aa42fd and the new
floorplan (11,675 clock pins). Run P was built from that run's placed
database before its stitched one was written; its clock net is the same. Each
run is the clock tree stage run by hand on 4 threads with the script of the
commit named, and each figure comes from ``scripts/check_clocks.tcl`` on the
stage's database, as ``make check-clocks-tree`` runs it.

Run P, the script of run I4 with the gate ribs padded like taps, showed
where the insertion goes. On the global routes at SS the ungated registers'
mean was 383.8 ps, set by the eastern rib (taps 25 to 27, up to 93 um from
the rib), and every other rib was padded up to it. The trunk itself was
routed on M4 and M5 (``clknet_trunk_2``: M4 90 um, no M6), at about 42 ps
per 80 um stretch. Taps in the channels between macros came out 10 to 25 ps
after the band's, and the east gate rib drove its gates through 124 um of
wire:

.. code-block:: text

   clkbuf_gates_4_0/Y     out arr  201.0 slew  23.3  net clknet_gates_4_0 fanout 8
   u_trunk.g_port[6].u_station.u_rtn_gate.u_icg/CLK  arr  254.4 slew 163.6

The rib that set the target also kept a padding repeater from the placement
estimate, because padding counted the latest padded arrival as the target.
The target is now the latest arrival less the repeaters in front of each
rib, so that rib loses them (commit 9aba069 onwards).

Run J moved the far taps onto ribs taken from the repeater's input and the
gate ribs to the centre of their gates. Both put more wire and pins on the
trunk nets, and every later stretch slowed by about 12 ps. Both were taken
back.

Why the trunk was not on M6 and M7: the router applies its clock layer range
to every clock net that drives no register clock pin, and an incremental
route does not hold a changed range either. Rebuilt as new nets in an
incremental route with M6 and M7 as both ranges, about half of the 48 trunk,
rib and tap nets moved up, but the band's trunk stretches stayed on M4
(``clknet_trunk_2``: M4 90 um) and two channel taps took M3. Routed alone
(``set_nets_to_route``), the 16 trunk and rib nets all went to M6 and M7, the
first session's guides of the other nets stayed in the database, and a later
session could route incrementally on them (these trials used run P's
database). The router keeps its list of nets for the rest of the session,
so the stage now runs in three sessions: the tree and a first global route, the
trunk and ribs alone on M6 and M7, and the padding and gate moves on the
routes that result (commit 1c7a331, run K). On those routes the trunk
reaches the last repeater's input at 160.9 ps, against 173.2 ps in run P.

Run K's padding rerouted every trunk or rib net whose pins it changed, with
the flow's range, so four of them fell back to M4 and M5. Its gate moves
hung 14 gates on one gate rib through 217 um of wire:

.. code-block:: text

   u_trunk.u_centre_rtn_gate.u_icg/CLK   ICGx1_ASAP7_75t_R   arr  239.3 slew 266.5

Run L pads with the trunk's layers and lets a gate move only to a net whose
driver is within its reach, never to the trunk or a rib. Fifteen of the 16
trunk and rib nets stayed on M6 and M7 (``clknet_rib_2_0`` lost its rule to
congestion, GRT-0273). The ungated registers then reached 282 to 331 ps, and
the port stations 6 and 7 became the latest: their gates arrived 50 to 63 ps
after the time that balances them, with no earlier point within reach.

Run M feeds the gates that lie more than the reach east of their stretch's
repeater from a second gate rib of the stretch before, through a repeater on
the trunk's line at their centre, the feed routed with the trunk. It picked
the gates before the tree builder had moved them to their registers, so the
port stations 5 to 7 stayed on the last gate rib. Run N picks them after:
six gates of the last stretch take their clock from the input of the third
repeater, through a feed of 159 um on M6 to a repeater at x 304.9 um, and
their gated registers came within the ungated ones:

.. code-block:: text

   clkbuf_gates_3_1/A      (145.9, 102.5) arr 115.7
   clkbuf_gates_3_1_end/A  (304.9, 102.7) arr 170.9 slew 89.0
   u_trunk.g_port[7].u_station.u_op_gate.u_icg/CLK  arr 221.7 slew 66.7
   gated port station 7 (op): 163 pins, 334.7 to 340.9 ps

Run N (commit 7dbe6b4) is the best of this record. Its stage log lists the
guides of the 18 trunk, rib and feed nets by layer: 17 lie on M6 and M7, and
``clknet_rib_2_0``, whose rule the router dropped (GRT-0273), on M4 and M5.
On its stage's global routes:

.. code-block:: text

   slow: FAIL clk insertion 285.7 to 366.3 ps over 11675 pins, limit 350 ps
              latest   u_ingest.u_header_pool.entry_header[536]$_DFFE_PP_/CLK
         FAIL clk skew 80.6 ps, limit 80 ps
         pass clk_axi insertion 307.0 to 314.6 ps over 87 pins, limit 420 ps
   fast: pass clk insertion 182.4 to 267.2 ps over 11675 pins, limit 350 ps
         FAIL clk skew 84.8 ps, limit 80 ps

Only 28 register clock pins lie over 345 ps at SS, in two leaves: one leaf
of a tap in the channel east of staging entry bank 1, which the tree builder
placed in the next channel, so that it drives its 27 registers across the
macro (118 ps of slew at its input, 77 ps at the registers, up to 366.3 ps),
and one leaf of the return gate of port station 6 (up to 362.3 ps). The next
latest groups are the eastern gated stations at 337 to 343 ps on average. The
earliest pins are those of the eastern tap 26 (285.7 ps), which the padding
left early.

Run O moved every clock leaf buffer to the centre of its registers after the
tree builder, to shorten such leaves. It made every register about 50 ps
later (334.1 to 416.4 ps at SS, skew 82.2 ps) and was taken back (commit
60d0f9a). The cause was not analysed; the taps' nets, whose buffers the tree
builder had placed for its own leaves, are the likely place. A first attempt at it (commit 1de221e) also
moved data buffers that drive only flops and was stopped before its end.

The integrated run of commit aca67c8 built main's tree (the script of commit
6e9e4f9) on the same stitched database, and on its stage's global routes it
read 366.6 to 451.0 ps at SS with 84.5 ps of skew, 230.6 to 316.8 ps at FF
with 86.2 ps, and 395.9 to 403.6 ps for ``clk_axi``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ``clk`` insertion SS (ps)
     - Skew SS (ps)
     - ``clk`` insertion FF (ps)
     - Skew FF (ps)
     - ``clk_axi`` SS (ps)
   * - P
     - e833d7c
     - 352.4 to 411.7
     - 59.3
     - 229.4 to 306.1
     - 83.3
     - 373.0 to 380.8
   * - J
     - 9aba069
     - 363.6 to 445.9
     - 82.3
     - 225.6 to 339.7
     - 114.1
     - 396.7 to 404.5
   * - K
     - 1c7a331
     - 303.4 to 390.0
     - 86.6
     - 189.7 to 286.0
     - 96.3
     - 334.2 to 342.1
   * - L
     - 894017a
     - 281.6 to 394.8
     - 113.3
     - 182.1 to 292.8
     - 110.7
     - 306.9 to 314.8
   * - M
     - 0e8135b
     - 282.7 to 385.2
     - 102.4
     - 176.3 to 284.1
     - 107.9
     - 306.9 to 314.8
   * - N
     - 7dbe6b4
     - 285.7 to 366.3
     - 80.6
     - 182.4 to 267.2
     - 84.8
     - 307.0 to 314.6
   * - O
     - c5fb730
     - 334.1 to 416.4
     - 82.2
     - 205.7 to 298.8
     - 93.1
     - 350.4 to 359.2
   * - main's tree on the same database
     - 6e9e4f9
     - 366.6 to 451.0
     - 84.5
     - 230.6 to 316.8
     - 86.2
     - 395.9 to 403.6

The skew columns are the check's skew over both clocks, which equals that of
``clk`` except in run P at FF (76.7 ps for ``clk``). Run P was built from the
placed database, not the stitched one.

What limits the insertion in run N is the depth of the distribution to the
east end: the pin buffer, three stretches of trunk on M6 and M7 (42, 77 and
116 ps at the inputs of repeaters 1 to 3), a rib or gate feed, a tap or gate,
and one or two levels below it, each stage 25 to 45 ps at SS with the 5%
derate. The ungated registers' mean lies near 315 ps, and the spread of about
80 ps comes from the padding step of 16 to 20 ps, the channel taps and the
tree builder's leaves, not from the trunk. Reaching 350 ps at the latest pin
needs those leaves within about 15 ps of their tap's mean.

The largest clock slew at a register pin in run N is 76.9 ps at SS and
71.7 ps at FF, both at that channel leaf's registers. The sign-off command
limits clock-pin slew to 60 ps at the typical corner, which was not
measured, so that leaf may fail it.

Not checked: the trunk's guides were routed without the other nets' usage,
so the detailed router may detour them; the later stages of the flow
(``flow/cts.tcl`` and ``flow/global_route.tcl``) route the design again with
the flow's clock layers, which would put the trunk back on M4 and M5 unless
they route it alone as this stage does; no run went past the clock tree
stage, so setup, hold, the port registers' distance from their mean and the
clock slew limits at sign-off were not measured for this tree.

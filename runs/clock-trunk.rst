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

Run I4 (the committed script of this record) on its stage's global routes:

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

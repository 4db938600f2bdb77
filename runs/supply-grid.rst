Supply grid and bump model
==========================

The first full pass (flow of commit d6e1b43) failed static IR at 8.89% on
VDD and 8.98% on VSS, both at ``u_descriptors.u_desc_b``, with the standard
cells up to 5.4% in the west half, and its DRC found M6.W.2 (200 markers)
and V7.M7.EN.1 (20) at the stacked vias from the M5 straps to the 1.6 um M8
straps. That grid had M5 pairs at 5.4 um, M6 at 10.8 um, M8 and M9 at
21.6 um, stacked V5 to V7 arrays from M5 straight to M8, and only an M4 to
M5 connection at the SRAMs. Its bump table put one point on every second M9
strap every 43.2 um, VDD and VSS 3.2 um apart.

How the variants were judged
----------------------------

The sign-off IR check computes the workload's power on extracted parasitics,
and on a placed database it stops before the drop:

.. code-block:: text

   OPEN  ir           0 of 1 items passed, 283 s
           error run: extraction found no routed net; see .../so-ir-1/parasitics/SS.log

So each grid variant was built into a copy of the first pass's routed
database (``/var/cache/tcu-build/pass1/final.odb``): the old grid's special
wires and supply pins were removed by a scratch script and ``flow/pdn.tcl``
of the variant was run on the result, with the signal wires and cells left
as they were (pdngen gave the same via counts with and without the signal
wires). ``scripts/bumps.tcl`` wrote the bump table from that database, and
``signoff run signoff/tcu.toml --only ir -D stage=../gN/pdn --out
build/so-ir-N`` judged it. Every figure below is therefore at the first
pass's power, 134 mW at 0.70 V (the typical corner, where the check
computes the drop), with the first pass's placement and its earlier macro
row. The IR check has not been run on the new floorplan, which has no routed
database yet.

Variants
--------

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 12 26

   * - Run
     - Grid (changes against the row before)
     - VDD
     - VSS
     - Worst place
   * - pass 1
     - first full pass, one bump point per bump
     - 8.89%
     - 8.98%
     - ``u_desc_b``; cells 5.4%
   * - so-ir-2
     - M6 pairs at 5.4 um, M7 risers 0.544 um at 10.8 um joined M6 to M8,
       M8 and M9 at 10.8 um interleaved, M5 pairs every 1.08 um over every
       SRAM; pads of 16 um on a staggered 43.2 um lattice, 10 points a pad
     - 3.15%
     - 3.49%
     - ``u_desc_a``; cells 1.9%
   * - so-ir-3
     - descriptor and way macros: own M6 pairs every 1.536 um over their
       pins
     - 3.09%
     - 4.28%
     - ``u_desc_a``
   * - so-ir-4
     - the same macros: M5 straps 0.312 um wide (5 cuts to M4 and to M6)
     - 2.74%
     - 4.05%
     - ``u_desc_a``
   * - so-ir-5
     - M7 risers 0.416 um at 5.4 um
     - 2.00%
     - 2.53%
     - ``u_desc_a``
   * - so-ir-6
     - macro grid on the descriptors only, the ways back on the core's M5
     - 2.30%
     - 2.36%
     - ``g_way[1]``; descriptors 13.3 and 15.5 mV
   * - so-ir-7 (committed)
     - two cuts from M4 to each M5 strap on the descriptors
     - 2.30%
     - 2.36%
     - ``g_way[1]``; descriptors 13.7 and 16.1 mV; cells 12.3 mV

In so-ir-2 the cells fell to a median of 3.3 mV and at most 13.4 mV on VDD
(12.1 mV on VSS in so-ir-3), and the descriptor macros were left at the
limit. The check draws a macro's current from the middle of each of its M4
pins, so a ``fakeram7_64x28`` (1.5 mW in 88 um2) sends about 1 mA through
the two cuts of the M5 strap nearest that middle:

.. code-block:: text

   M4,51.8460,72.7680,M4,52.1890,72.7680,1.073e-03
   M5,51.8460,73.5360,M6,51.8460,73.7760,1.196e-03
   M6,51.3200,73.7760,M7,51.3200,73.5800,3.594e-03

Denser M6 over the pins (so-ir-3) moved little, and on VSS it made
``u_desc_a`` worse, because no VSS M8 strap crosses that 6 um macro: all of
its current climbed one 0.544 um riser for 4 um to the M8 strap above it
(3.1 mA, about 9 mV, in so-ir-4):

.. code-block:: text

   M7,50.6800,74.9280,M7,50.6800,78.9800,3.137e-03

Risers at 5.4 um share that current between two or three risers over each
descriptor, which brought both rails under the limit (so-ir-5). Macro-grid
M7 risers over the descriptors alone were tried first and left VSS open
(``PSM-0039``, unconnected ``u_desc_a/VSS``), since a macro grid's straps end
at the macro and never reach that M8 strap.

so-ir-6 put the last-writer ways back on the core's M5 straps, to keep M5
and M6 over their 67 um column free for the wires from ingest and the
checker. They rose to 16.5 mV and became the worst place, still 4.5 mV
under the limit. so-ir-7 holds the descriptors' cuts from M4 to two a
crossing after the DRC windows below found M4.W.3 at the five-cut arrays,
which cost the descriptors under 1 mV.

DRC of the grid
---------------

The grid alone (cells and signal nets removed, SRAMs as empty LEF cells) was
streamed to GDS with the platform's layer map and cut into windows: the
descriptor and way column (x 38 to 68, y 64 to 92 um), the west logic
(8 to 48, 90 to 126) and a staging macro with its channel (110 to 150, 0 to
40). The kit's KLayout deck ran on each window. Markers within 0.3 um of a
window's edge, where the cut leaves slivers, were set aside, and the rules
that stock blocks also break (the AUX.2 via rules) were not counted.

.. list-table::
   :header-rows: 1

   * - Grid
     - Descriptor column
     - West logic
     - Staging macro
   * - so-ir-3
     - none
     - none
     - none
   * - so-ir-5
     - 824 M4.W.3
     - not run
     - none
   * - so-ir-7
     - none
     - none
     - none

No window has a marker of V6.S.1-2-3, V6.M6.EN.1, V7.S.1-2-3, V7.M7.EN.1,
M6.W.2, M7.W.2 or M7.W.3, the rules at which the first pass's stacked vias
failed. The M4.W.3 markers of so-ir-5 were the M4 shapes of the five-cut
arrays from the SRAM pins to the 0.312 um M5 straps: pdngen makes them as
tall as the pin (96 nm, an even multiple of the 24 nm minimum), so so-ir-7
holds those arrays to two cuts, whose M4 shape is 24 nm tall. The whole die
was not run through the deck, and the sign-off ``drc`` check has not been
run on the grid.

Placement with the new floorplan and grid
-----------------------------------------

``make place FLOW_OUT=build/flow THREADS=1`` on commit e5d2530 rebuilt the
frozen RTL from synthesis with the spread macro row and this grid, and
``make flow-ci check-cases`` passed on it (``check_floorplan: all checks
passed``, 12 of 12 bad inputs rejected). ``scripts/bumps.tcl`` on its placed
database gives the 502 points of ``signoff/tcu.bumps.toml``, and
``scripts/compare_bumps.sh`` rejects ``bumps_moved.toml``.

.. code-block:: text

   Macro row from 44.90 to 379.13 um, centre channel at 192.81 um, east undo channels 39.47 um
   global_place: WNS -8.5 ps, TNS -290.2 ps
   repair_design: WNS -117.3 ps, TNS -58905.0 ps
   place: WNS -3.7 ps, TNS -36.8 ps
   Design area 23678 um^2 51% utilization.

The first grid variant gave the same figures to the picosecond, so the grid
does not move the placement. The placement of commit d66842a read -6.3 ps
and -26.7 ps.

Not run or not met
------------------

- The IR check on the new floorplan needs a routed database of it.
- The old grid with the new bump model was not run, so the share of the gain
  that comes from the pads alone is not measured.
- Current density is not judged by the check and was not checked.

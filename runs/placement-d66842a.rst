Placement of commit d66842a
===========================

The whole flow was run from a clean ``build/flow`` on commit d66842a with
``make place image`` on 4 threads, in 12 minutes 57 seconds. This is the
database behind the layout picture and the README's placed figures.

.. code-block:: text

   Cell area 8284.7 um2 (scan flops), macro area 14782.2 um2, core 372.65 x 124.20 um, utilization 49.8%
   global_place: WNS -21.6 ps, TNS -1724.0 ps
   repair_design: WNS -129.1 ps, TNS -45510.9 ps
   place: WNS -6.3 ps, TNS -26.7 ps
   Design area 23665 um^2 51% utilization.
   L    59183 cells, 98.9%
   R      627 cells, 1.0%
   SL      11 cells, 0.0%

The timing is at SS with scan flops, clock gates, 5% OCV and 25 ps setup
uncertainty, with ideal clocks, since no clock tree is built yet. The worst
endpoints are the address pins of the staging header macros of banks 0 and 1
(-6.3 ps). Their paths start at one register of the sequencer's walk control
with a fanout of 79 and run through the chain walk's address selection, so
the walk's one-cycle loop through the header macros is still the tightest
path of the block. The next is the ``upd_valid`` input into the ingest input
stage (-1.0 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Placed
   * - WNS at SS
     - no worse than about -44 ps at this stage
     - -6.3 ps
   * - TNS at SS
     -
     - -26.7 ps
   * - Utilization
     - 50% at the start
     - 49.8% after scan replacement, 51% after repair
   * - Core
     - three times as wide as tall
     - 372.65 x 124.20 um
   * - SLVT share
     - at most 35%
     - 11 cells

The placer's routability estimate gave a final weighted congestion of 0.80.
Not run: hold, clock tree, global and detailed routing, and the shift mode in
the flow's own timing (signoff times it).

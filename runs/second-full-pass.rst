Second full pass
================

The flow of commit 19e44b5 (RTL of commit 0aa42fd, trunk with ribs of at most
three taps, repair on the global routes) was run from synthesis to the GDS
with ``make gds`` on 8 to 11 threads. Sign-off ran only the checks below, on
two databases, because the whole run did not fit in the time left:

.. code-block:: text

   signoff run signoff/tcu.toml --only slack,electrical,clocks,routing,ir -j 7

The routed database before the ECO was finished by hand (fill, finish and the
GDS from ``routed.odb``, same scripts) to judge the ECO.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     -
     -
     - 58,226 cells, 21,900 um2
   * - detailed placement
     - +0.3
     -
     - 23,690 um2, 51%
   * - scan stitch
     - -46.3
     -
     -
   * - after the tree, placement parasitics
     - +0.3
     - +9.1 at FF
     - 5,429 hold buffers
   * - global routes (``runs/global-route-repair.rst``)
     - +0.4
     - +8.9 at FF
     - 915 more hold buffers, no overflow
   * - detailed route, extracted (ECO stage's first pass)
     - -22.6
     - -8.7 at FF
     - 54 min, no violation in the router's report
   * - ECO, extracted
     - -6.5
     - +5.4 at FF
     - 1,654 cells changed, route of 3,477 nets, 102 min in all

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Routed, before the ECO
     - After the ECO
   * - setup, SS
     - -22.6 ps, 26 endpoints
     - -6.5 ps, 12 endpoints
   * - hold, FF
     - -37.9 ps, 1,027 endpoints
     - -26.1 ps, 972 endpoints
   * - hold, TT
     - -19.8 ps, 685 endpoints
     - -14.1 ps, 510 endpoints
   * - slew, SS
     - 148 pins over 320 ps
     - 32 pins
   * - clock slew, TT
     - 123.9 ps at 26 pins
     - 124.0 ps at 26 pins
   * - port-register skew, SS
     - 58.9 ps against 44.45 ps
     - 59.5 ps
   * - routing
     - pass
     - fail, Min_Area M2 22,236 and 13 more rules
   * - static IR drop
     - pass, 2.35% (16.5 mV)
     - pass

The hold misses at FF and TT are the return-bus port registers, whose
clocks arrive late in the port stations, the same registers that set the
port skew. Hold at FF was repaired after the tree and on the global routes to
+8.9 ps, so it is the routed wires and the late station clocks that the
repair's margin of 10 ps did not cover.

The ECO's detailed route stopped twice with DRT-1231, once on
``u_trunk.g_port[5].u_station.out_data[3]`` (SI) and once on
``u_sequencer.list_group_q[45][0]`` (SE). The stage destroyed those wires and
routed again, and the third route ended with 1,108 violations in the router's
report. Its database therefore fails routing, while the database before it
passes. The clock slew at TT (124 ps at ``op_data[21]``) comes from a clock
leaf that the tree builder stretched.

Not run
-------

DRC, LVS, antenna, power, the function checks, equivalence, gate-level
simulation and the own checks were not run on this flow. The views were not
rebuilt. No ``--record`` was made.

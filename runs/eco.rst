ECO on the routed database
==========================

The ECO stage (``flow/eco.tcl``, ``make eco``) runs between detailed routing
and fill. It repairs slew, capacitance, setup and hold on the extracted wires
of ``routed.odb`` and writes ``eco.odb``, which the fill stage reads. It was
developed and run on a copy of the routed database of the first full pass
(flow of commit d6e1b43), by hand on 4 threads with ``FLOW_OUT=build/eco``.

Each pass is a session of its own with one corner loaded, as in the repair
after the tree (see the record of the hold repair):

.. list-table::
   :header-rows: 1

   * - Pass
     - Work
   * - ``extract``
     - extracts ``routed.odb`` with OpenRCX as the finish stage does, writes
       ``routed.spef`` and reports SS
   * - ``fast``
     - reads the SPEF at FF and repairs hold, keeping at least 200 ps of
       setup slack at FF
   * - ``slow``
     - reads the SPEF at SS, repairs slew and capacitance
       (``repair_design``), setup and hold, routes every changed net, extracts
       again, reports SS and writes ``eco.odb``
   * - ``report``
     - reads the new SPEF at FF and reports it

Within a pass, every cell that the repair did not touch is locked while the
new and changed ones are legalized. The wires of every net on a new, changed
or removed cell are destroyed (``odb::dbWire_destroy``), and
``global_route -start_incremental`` and ``-end_incremental`` around the repair
give those nets guides. The nets that the FF pass changed have no wires and
stale SPEF data in the SS pass, so they are estimated from placement again
(``est::estimate_parasitic_net``). If the detailed route stops with DRT-1231,
the net of the pin that it names loses its wire too and the route runs again.

Before the ECO
--------------

The extraction of the ``extract`` pass gives the same figures as sign-off's
whole run on this database, one corner a session:

.. code-block:: text

   eco_before_slow: WNS -156.0 ps, TNS -48398.1 ps
   eco_before_slow: hold WNS -65.3 ps, TNS -1016.5 ps
   eco_before_slow: 78 slew and 0 capacitance violations
   eco_before_fast: WNS 108.0 ps, TNS 0.0 ps
   eco_before_fast: hold WNS -104.0 ps, TNS -18480.4 ps
   eco_before_fast: 77 slew and 0 capacitance violations

The worst slew is 380.0 ps at ``place12886/A`` against 320 ps. Of the 78
pins at SS, 38 are scan enable pins (``SE``) of scan flops and 8 are inputs
of clock leaf buffers (``clkbuf_leaf_359_clk_regs`` to
``clkbuf_leaf_372_clk_regs``).

Repair
------

.. code-block:: text

   [INFO RSZ-0046] Found 2628 endpoints with hold violations.
       final |       0 |     124 |            0 |    +1.1% | -54.109 | -276.045 | u_ingest.u_header_pool.entry_header[200]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ECO: 7262 new or changed cells, 0 removed, wires of 4068 nets destroyed
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 29 buffers in 34 nets.
   [INFO RSZ-0094] Found 1694 endpoints with setup violations.
       final |       0 |     177 |       18 |      0 |     8 |    +0.0% |    0.072 |   -13916.5 |        0.0 |      0 | u_ingest.group_bit\[1\]$_SDFFE_PN0P_/D
   [INFO RSZ-0051] Resized 177 instances: 33 up, 0 up match, 0 down, 144 VT
   ECO: 252 new or changed cells, 0 removed, wires of 1676 nets destroyed
   eco: 12128 nets to route, 0 of them without guides

The tool's count of hold buffers (124) is not the number that it inserted.
The router read 81,177 instances against 77,420 in ``routed.odb``, so the two
passes added 3,757 cells, of which the SS pass added 48. The same count
disagreed with the database in the repair after the tree of commit 205f352
(3,217 by its log, 7,443 hold buffers in its ``cts.odb``).

Figures with the extracted wires and, for the changed nets, the placement
estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the FF pass
     - After the SS pass
   * - Setup at SS (WNS, TNS)
     - -156.0 ps, -48,398.1 ps
     - -154.5 ps, -51,829.6 ps
     - +0.1 ps, 0
   * - Hold at SS
     - -65.3 ps, -1,016.5 ps
     - +14.2 ps, 0
     - +11.2 ps, 0
   * - Hold at FF
     - -104.0 ps, -18,480.4 ps
     - -54.1 ps, -276.0 ps
     - not timed
   * - Pins over the slew limit at SS
     - 78 (worst 380.0 ps)
     - 65
     - 48
   * - Capacitance violations at SS
     - 0
     - 0
     - 0

Of the 48 slew misses left, 28 are scan enable pins and 8 are clock leaf
buffer inputs. ``repair_design`` leaves clock nets alone, and it did not
buffer the scan enable's nets, which case analysis holds constant in both
modes. That cause is likely but was not checked.

Routing
-------

The detailed route redid pin access for the whole block (15 min 19 s, 60 min
of CPU) and then routed at the cost of a fresh route of the block, although
only 12,128 of 73,946 nets had lost their wires: the 3,757 new cells are
spread over the whole core, so every routing window holds nets to route.

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:59:45, elapsed time = 00:15:19, memory = 3164.91 (MB), peak = 3223.57 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 6391 violations.
       elapsed time = 00:18:32, memory = 25010.01 (MB).
       Completing 50% with 6391 violations.
       elapsed time = 00:30:12, memory = 25261.10 (MB).

On 4 threads the route was expected to take about as long as the first
pass's (97 minutes on 11 threads, 16 hours of CPU), and it had not finished
when this record was written. The DRC count of the router's report, the
extracted figures after the ECO and the FF report are therefore not
recorded here.

Passes and times (4 threads):

.. list-table::
   :header-rows: 1

   * - Pass
     - Wall time
     - Peak memory
   * - ``extract`` and ``fast`` together (third attempt below)
     - 14 min 43 s
     - 3.3 GB
   * - ``fast``
     - 13 min 4 s
     - 2.8 GB
   * - ``slow``, from the start of the session to the start of the route
     - about 6 min
     - 3.2 GB
   * - ``slow``, detailed route
     - not finished
     - 25.3 GB at half of the first iteration

Attempts that failed
--------------------

- Two rounds, each routed: hold at FF was routed before the SS repair. Its
  detailed route ran at the cost of a full route (10% of the first iteration
  after 7 min 34 s, 14.7 GB), so two rounds would not fit in the time, and
  the stage was changed to route once.
- Delay cells for hold: with ``HB1xp67`` to ``HB4xp67`` freed for the FF
  pass, hold at FF reached +10.0 ps, but setup at SS fell to -368.2 ps
  (TNS -267,324 ps), because those cells are far slower at SS. They stay
  barred, and the FF pass now keeps 200 ps of setup slack at FF instead.

Not met or not checked
----------------------

- The detailed route of the ECO had not finished; its DRC, the extracted
  timing and slew after the ECO and the FF report are open.
- Hold at FF stops at -54.1 ps (RSZ-0064), with or without the setup margin,
  for a reason not found.
- The scan enable pins and the clock leaf inputs keep their slew misses. Not
  tried: lifting the scan enable's case analysis around ``repair_design``,
  and ``repair_clock_nets`` on the leaf nets.
- A detailed route after an ECO of this size costs as much as routing afresh,
  so the ECO stage takes about as long as ``detail_route``.
- TT and the shift mode were not timed. Sign-off was not run on the ECO's
  database.

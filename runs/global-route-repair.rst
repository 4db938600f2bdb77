Repair on the global routes
===========================

The flow of commit aca67c8 repairs setup and hold after the clock tree on
placement parasitics and only slew and capacitance on the global routes. Its
tree stage ended at +0.3 ps of setup at SS and +9.1 ps of hold at FF, but the
global routes of the same database, timed one corner a session, read:

.. code-block:: text

   PROBE slow setup WNS -133.9 TNS -24746.1
   PROBE slow hold WNS 1.7 TNS 0.0
   PROBE fast setup WNS 117.0 TNS 0.0
   PROBE fast hold WNS -17.7 TNS -571.2

The stage's own report, with both corners in one session, reads hold
-136.9 ps on ``clk_axi`` scan inputs. That figure comes from the timer giving
the divided clock the slow latency at FF and is not a miss at either corner.

The worst setup path runs from the undo log's bank select to the operation
register, launched 93 ps after its capture clock:

.. code-block:: text

                      436.3  436.3   clock network delay (propagated)
     2    7.1   80.5   97.4  533.7 v u_undo.read_bank_q[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    72   54.4  111.3   66.4  814.6 v place14322/Y (BUFx5_ASAP7_75t_L)
               262.7   83.2  897.8 v _058702_/A (AND2x2_ASAP7_75t_L)
     1    1.3   23.0   61.8 1335.8 v _058709_/Y (AO21x1_ASAP7_75t_L)
                      343.1 1232.1   clock network delay (propagated)
                            -133.9   slack (VIOLATED)

Fix
---

``flow/global_route.tcl`` now runs the tree stage's passes on the global
routes, one corner a session: setup and hold at SS, hold at FF keeping
200 ps of setup slack at FF, setup at SS again without removing buffers, and
a report at FF. Each repair is routed incrementally
(``global_route -start_incremental`` and ``-end_incremental``).

The first attempt routed the whole block afresh after each repair. Setup
reached +1.0 ps in the repair and fell to -169.4 ps after the new route,
again on ``op_data`` from ``u_undo.read_bank_q[0]``, whose select net spans
the four undo banks and took other wires on the fresh route. Routing only the
changed nets keeps the repaired figure.

Results
-------

All figures are from the stage logs, flow of commit 19e44b5, 10 threads. The
tree is the trunk with ribs of at most three taps (``runs/clock-trunk.rst``).

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Hold buffers added
   * - before repair
     - -133.9 (TNS -24,746)
     - +1.7
     - -17.7 (TNS -571)
     -
   * - setup and hold at SS
     - +0.4
     - +10.1
     -
     - 30
   * - hold at FF
     -
     -
     - +8.9
     - 885
   * - setup at SS again
     - +0.4
     - +10.1
     - +8.9 (report pass)
     - 0

The global routes have no overflow, and ``check_antennas`` finds no
violation after ``repair_antennas``. The stage took 14 min 56 s.

Hold buffers of the whole flow: 5,429 after the tree (1,962 at SS and 3,467
at FF) and 915 on the global routes, 6,344 in all, about 9% of the cells.
The clock skew on the tree's global routes is 84.5 ps at SS and 86.2 ps at FF
(``make check-clocks-tree``), and the FF repair after the tree met hold
misses at 2,358 endpoints, so skew still sets most of them.

Trees compared
--------------

The same RTL and floorplan were run to global routing with the tree
builder's tree of commit 205f352 (merge commit 4699d96), to choose the tree
for detailed routing. Figures from ``make check-clocks-tree`` and the stage
logs, 5 threads:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` insertion at SS (ps)
     - Skew at SS / FF (ps)
     - Hold buffers after the tree
     - Setup at SS on the global routes, before repair
   * - tree builder, gates moved (4699d96)
     - 307.1 to 421.4
     - 114.4 / 108.0
     - 6,218
     - -140.8 (TNS -11,237)
   * - trunk with ribs (aca67c8)
     - 366.6 to 451.0
     - 84.5 / 86.2
     - 5,429
     - -133.9 (TNS -24,746)

The trunk was kept for its skew and its smaller hold repair. Neither meets
the 350 ps insertion or the 80 ps skew limit.

Open
----

- The undo bank select drives 130 mux inputs across the four banks, and its
  slack depends on how its wires are routed. One select register per bank,
  beside its macro, would remove that. The RTL of this commit does not have
  it.
- TT and the shift mode are not timed in this stage.

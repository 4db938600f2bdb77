Hold repair one corner at a time
================================

The repair stage after the clock tree (``flow/cts.tcl``) loaded the SS and FF
views in one session and repaired setup and then hold against both. On the
tree of commit 205f352 it reported 4,059 hold endpoints and inserted 3,217
hold buffers by its log (the first full pass, on the older tree, 5,967). The
stage now repairs with one corner loaded in each session, as sign-off times,
and first orders the scan chains' links within clock leaves. Both changes
were measured by running the new stage by hand on a copy of the clock tree
database of commit 205f352 (``openroad -no_init -exit flow/cts.tcl`` with
``FLOW_OUT=build/flow THREADS=4``), wires estimated from placement and clock
wires on M5 as before.

Cause
-----

With both corners in one session, the timer gives ``clk_axi`` the SS latency
up to the divider's gate at the FF corner too, and gives no common-path
credit at either corner. A scan link from a core register into an AXI4-Lite
register shows it. On the clock tree database:

.. code-block:: text

   both corners loaded, FF:
     34.9  239.9 ^ u_divider.u_gate.u_icg/GCLK   (capture, SS arrival 345.4 printed in the FF path)
      0.0        clock reconvergence pessimism
   -133.0        slack (VIOLATED)    reg_wr_data[15]$_DFFE_PP_/SI
   FF alone:
     34.9  239.9 ^ u_divider.u_gate.u_icg/GCLK
    -26.0        clock reconvergence pessimism
     -1.5        slack (VIOLATED)

At SS the same path reads -32.9 ps with both corners and +4.1 ps alone
(common-path credit 0.0 against 37.1 ps). The old repair began from exactly
the first figure (``-132.988 | reg_wr_data[15]$_DFFE_PP_/SI`` in its log),
so it padded links into ``clk_axi`` registers that sign-off finds met. The
totals differ as well. On the routed database of the first pass, one corner a session
gives what sign-off gave, where the finish stage's two-corner session did
not:

.. list-table::
   :header-rows: 1

   * - Figure, routed database of the first pass
     - Sign-off, one corner a session
     - One corner a session (``flow/eco.tcl`` extraction)
     - Both corners in one session (finish stage)
   * - Setup at SS
     - -156.0 ps, 48.4 ns in all
     - -156.0 ps, TNS -48,398.1 ps
     - -156.0 ps, TNS -72,533.5 ps
   * - Hold at SS
     - -65.3 ps, 1.004 ns in all
     - -65.3 ps, TNS -1,016.5 ps
     - not separable
   * - Hold at FF
     - -104.0 ps, 13.5 ns in all
     - -104.0 ps, TNS -18,480.4 ps
     - -104.0 ps, TNS -89,294.7 ps
   * - ``reg_wr_strb[1]`` to ``reg_wr_data[30]``, hold at FF
     - +8.8 ps, divider's gate at 173.6 ps
     - +8.8 ps, divider's gate at 173.6 ps
     - +8.8 ps, capture gate at 277.5 ps and 106.1 ps of credit

The hold total at FF is still not the same as sign-off's (18.5 ns against
13.5 ns), and the cause was not found. A session with one timing mode for
each corner (``define_scene``) would keep both corners in one session, but
``estimate_parasitics`` aborted in it (an assertion on
``est::ParasiticsCapacitance``), so it was dropped.

The second cause is the chain order. ``flow/stitch.tcl`` links the flops by
location before the tree exists, and 4,993 of the 11,667 links joined flops
on two different clock leaves. With FF alone on the clock tree database,
none of the 6,674 links within a leaf missed hold, while the links across
leaves held 890 of the 2,501 misses, and 1,812 of them were within the
10 ps margin. At SS the figures were 254 of 1,213.

Fix
---

The stage now runs four sessions of ``flow/cts.tcl``, each reading the
database that the one before wrote: SS (chain order, setup, hold), FF (hold),
SS again (setup, buffers kept) and FF for the report. Within each half band
of a chain, the flops of one leaf are linked together, leaves in the order of
their mean position, and the ends of every chain stay as the stitch stage
put them. This has to run after the tree, so it is the first step of the
SS pass. It cut the links across leaves from 4,993 to 1,744 for 11% more
scan wire (26,117 to 28,942 um, Manhattan).

.. code-block:: text

   Scan links across clock leaves: 4993 before, 1744 after; scan wire 26117 um before, 28942 um after
   cts_slow_before_repair: hold WNS -49.9 ps, TNS -15657.7 ps
   [INFO RSZ-0032] Inserted 1822 hold buffers.
   cts_fast_before_repair: hold WNS -33.5 ps, TNS -18096.9 ps
   [INFO RSZ-0032] Inserted 4878 hold buffers.
   [INFO RSZ-0094] Found 546 endpoints with setup violations.
   [INFO RSZ-0051] Resized 125 instances: 49 up, 0 up match, 0 down, 76 VT
   cts: WNS 1.0 ps, TNS 0.0 ps
   cts: hold WNS 24.4 ps, TNS 0.0 ps
   cts_fast: hold WNS 4.7 ps, TNS 0.0 ps

Results
-------

The old database is ``cts.odb`` of the pass with the tree of commit 205f352,
judged here one corner a session. It holds 7,443 hold buffers, not the 3,217
that its log reports, and the cause was not found.

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate)
     - Old stage, both corners
     - New stage, one corner a session
   * - Hold buffers
     - 3,217 by the log, 7,443 in the database
     - 6,700 (1,822 at SS, 4,878 at FF)
   * - Hold buffers on scan links (only, and with logic)
     - 2,424 and 822
     - 787 and 193
   * - Hold buffers on functional logic, flop inputs and SRAM pins
     - 3,650, 289 and 258
     - 5,320, 132 and 268
   * - Hold at SS
     - +8.2 ps, TNS 0
     - +24.4 ps, TNS 0
   * - Hold at FF
     - -7.4 ps, TNS -2,081 ps, 704 endpoints below zero
     - +4.7 ps, TNS 0
   * - Setup at SS
     - +1.1 ps (both corners)
     - +1.0 ps
   * - Run time, peak memory
     - 13 min 9 s on 8 threads
     - 16 min 11 s on 4 threads, 2.4 GB

The old stage reported +3.0 ps of hold, but with FF alone 704 endpoints
still missed. The hold buffers are not fewer: the scan links now need about
a third as many as before, but the functional paths need 1,670 more,
because FF is now repaired to its real figures. The remaining count comes
from the clock skew between leaves, which the tree must remove.

Not met or not checked
----------------------

- The FF pass cannot see SS setup. Its buffers broke setup at 546 endpoints
  (-119.3 ps), and the SS pass that follows mended it by resizing, which
  left FF hold at +4.7 ps, inside the 10 ps margin.
- TT was not timed. The shift mode is not loaded by the stage, as before.
- The chain order keeps the half bands. The chains of the four northmost
  bands still cross leaves 183 to 251 times each, among the gated leaves of
  the trunk's stations.
- The stage was not run through routing. Whether the FF figures hold on the
  global routes was not measured.

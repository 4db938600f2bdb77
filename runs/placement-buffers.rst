Global placement with the mapper's buffers removed
==================================================

The first placement of the full netlist (commit a1a46f3, N_INFLIGHT 32) took
about 18 minutes in timing-driven global placement on 4 threads:

.. code-block:: text

   global_place 1093.45 s
   tns max -9886.16
   wns max -69.66

The netlist carried about 6,700 ``BUFx2`` cells that ABC had inserted for
fanout before any placement was known. Global placement timed and spread
them like logic, so every long net kept a chain of buffers placed for the
wrong distances, and each timing-driven iteration repaired them again.

The fix in ``flow/global_place.tcl`` removes the mapper's buffers
(``remove_buffers``) before global placement, so that placement starts from
the logic alone and repair buffers the nets by their placed length. The stage
then took 4 to 6 minutes. Synthesis was also moved to the kit's area script,
which gave fewer cells and about 60 ps better slack before placement (-15
against -72 ps, on the RTL of that time). The RTL changed between these runs,
so their slacks after placement are not compared here; the time is.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Time (4 threads)
     - WNS at SS
   * - with the mapper's buffers (a1a46f3)
     - 18.2 min
     - -69.7 ps
   * - buffers removed first (d66842a)
     - 4.3 min
     - -21.6 ps

Not checked here: hold, routability beyond the placer's own estimate, and the
clock tree.

Global placement with the mapper's buffers removed
==================================================

The first placements of the full netlist (N_INFLIGHT 32 and then 16) took
about 18 minutes in timing-driven global placement on 4 threads and ended far
from the clock:

.. code-block:: text

   global_place 1093.45 s
   wns max -624

The netlist carried about 6,700 ``BUFx2`` cells that ABC had inserted for
fanout before any placement was known. Global placement timed and spread
them like logic, so every long net kept a chain of buffers placed for the
wrong distances, and each timing-driven iteration repaired them again.

The fix in ``flow/global_place.tcl`` removes the mapper's buffers
(``remove_buffers``) before global placement, so that placement starts from
the logic alone and repair buffers the nets by their placed length. The stage
then took 4 to 6 minutes, and worst slack at global placement came to about
-70 ps. Synthesis was also moved to the kit's area script, which gave fewer
cells and about 60 ps better slack before placement (-15 against -72 ps).

.. list-table::
   :header-rows: 1

   * - Global placement
     - Time (4 threads)
     - WNS at SS
   * - with the mapper's buffers
     - 18.2 min
     - -624 ps
   * - buffers removed first
     - 4 to 6 min
     - about -70 ps

Not checked here: hold, routability beyond the placer's own estimate, and the
clock tree.

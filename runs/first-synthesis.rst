First synthesis and the choice of N_INFLIGHT
============================================

The whole block was synthesized with ``flow/synth.tcl`` (Yosys, ASAP7 SS,
LVT first, flops kept as scan-replaceable ``DFFHQN`` types, the macros as
black boxes) at two values of the checker's in-flight count, from commit
45c9525. The runs were made with ``FLOW_OUT=build/nsweep<N> N_INFLIGHT=<N>
make build/nsweep<N>/synth.v`` and read from ``reports/synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - ``N_INFLIGHT``
     - Cells
     - Chip area (um2)
     - Sequential area (um2)
   * - 32
     - 67,726
     - 23,075
     - 3,838
   * - 16
     - 58,162
     - 21,866
     - 3,360

Both counts are above the 50,000-cell estimate, so 16, the lowest value that
the specification accepts, comes nearest it and was set as the default in
commit cfe3e68. The chip area includes 14,460 um2 of macros as their Liberty
views give them. About 6,700 of the cells are ``BUFx2`` buffers that ABC
adds for fanout.

The checker alone took 23,294 cells at 32 and 13,270 at 16 in its own
synthesis, because its dependency and age matrices grow with the square of
the count. The testbench's workload run still commits 0.999 entries per cycle
at 16 (signoff bench, commit cfe3e68), above the 0.99 goal.

Not checked in this run: timing with wires, and the count after scan
replacement and repair.

Ingest header pool off the bank choice
======================================

After the buffer fix, thousands of endpoints still failed after global
placement, all in the ingest header pool's write offers:

.. code-block:: text

   wns max -75.57
   u_ingest.u_header_pool.g_offer[2].header_q[1][9]$_DFFE_PP_/D  828.14  903.71  -75.57 (VIOLATED)
   Startpoint: u_ingest.u_slot_alloc.walk_entry_bank[1]$_DFFE_PP_

The path ran from the register copy of the walk's entry bank through the
bank choice, the new slot and the displaced group tail into the per-bank
offer selection, about 30 cells with repeaters and a fanout of 32 at its end.
Without wires it had +229 ps, and placement added about 300 ps of wire and
repeater delay because ingest, the pool and the staging macros lie far apart.

The staged record now passes one register stage before the header pool, the
offers are chosen from flops only, and the bank choice takes the walk's bank
only at its last step (commit d66842a). Header writes and the clearing of an
ID's pending bit come one cycle later, which the testbench's workload sees as
three more cycles in 9,652.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Walk bank to offer registers, after global placement
     - -75.6 ps
     - no such path
   * - Worst path inside ingest, after global placement
     - -75.6 ps
     - +37.4 ps
   * - Whole block after global placement (WNS, TNS)
     - -75.6 ps, -31,935 ps
     - -21.6 ps, -1,724 ps
   * - Workload rate (bench)
     - 0.999
     - 0.998

The testbench passed all twelve runs and the mutants check (28 of 30 and 18
of 20) on the new RTL. The remaining worst paths at global placement are in
the sequencer's issue list and on the ``upd_valid`` input.

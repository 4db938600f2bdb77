RTN_LATENCY refusal off the busy terms
======================================

A placement at N_INFLIGHT 16 (before commit 62fd068) ended with a short list
of failing endpoints, all in the RTN_LATENCY register:

.. code-block:: text

   wns max -60.29
   rtn_latency[2]$_SDFFE_PN1P_/D (SDFHx1_ASAP7_75t_L)  815.96  876.25  -60.29 (VIOLATED)
   Startpoint: op_valid$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)

A write to RTN_LATENCY is refused while the unit is busy, and the refusal
used the OR of the busy terms of ingest, checker and sequencer, which start at
registers spread over the whole block. The refusal now uses the registered
busy bit that STATUS shows. No op can reach the trunk within a cycle of the
first record, so a change in that cycle still lands before any response is
due. The testbench passed all twelve runs after the change, and the next
placement had no failing path through the register block.

.. list-table::
   :header-rows: 1

   * - Placed WNS at SS
     - Before
     - After
   * - RTN_LATENCY register
     - -60.3 ps
     - met

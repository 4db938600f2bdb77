Mutation check and the testbench
================================

The first mutation run of signoff (``signoff run signoff/tcu.toml --only
mutants``) on the full RTL caught 25 of the 30 mutants drawn over all modules,
one short of the bar of 26, and 15 of 20 in control logic:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 288 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

The survivors showed behaviour that no run observed: undo rows more than 64
apart in one bank, a quarter station's return register across rst_n, the
pick's hold of a candidate that becomes blocked, AXI4-Lite responses under
back-pressure, and the outcome window. The testbench gained an issue-order
check at the ports (every older transaction that writes one of a
transaction's entries is issued first), AXI back-pressure on RREADY and
BREADY, exact checks of the outcome window, long rejected transactions whose
undo rows span more than 64 rows, rst_n with returns in flight, and held
picks with late dependents (commit 51f80dc).

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - Before
     - After
   * - all modules (bar 26 of 30)
     - 25
     - 28
   * - control logic (bar 14 of 20)
     - 15
     - 18

Four survivors remain, and each was judged unobservable at the ports: a
recency-filter bit that adds one false dependency (the specification allows a
filter hit to add dependencies), a return clock-gate enable stuck open, and
the head slot of a discarded transaction, which nothing reads. The fourth,
the pick's hold ignoring a late dependency, is caught by one trial of the
dependency_ordering run on the earlier RTL and survived on the RTL of commit
d66842a, whose timing moved that trial; it needs a run that does not rest on
one trial's timing.

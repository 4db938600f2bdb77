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
picks with late dependents (commit 51f80dc). That run caught 28 of 30 and 18
of 20, and the whole sign-off run of the first full pass gave the same.

Survivors of the frozen RTL
---------------------------

``make mutants THREADS=2`` on the frozen RTL with the testbench of commit
54efcf4 left four survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 485 s
   survivor 15 (all): rtl/tcu_recency_filter.sv:72: u_checker.u_filter.bank0_q[174] inverted in
     'bank0_q[h][test_position0]', in the logic of u_checker.u_filter.test_hit
   survivor 24 (all): rtl/tcu_pick.sv:66: 'blocking[i] == '0' stuck at 1 in
     'eligible[i] && !pick_onehot_q[i] && blocking[i] == '0', in the logic of u_checker.u_pick.candidate_hold
   survivor 93 (control): rtl/tcu_trunk.sv:180: '|port_valid' stuck at 1, in the logic of
     u_trunk.g_quarter[1].rtn_valid_q
   survivor 94 (control): rtl/tcu_ingest.sv:466: u_ingest.abandon inverted as the condition of
     'end else if (abandon) begin', in the logic of u_ingest.close_head

The mutated netlist (``mutated.v`` of the run) places mutant 15 in half 0 of
the recency filter, at bit 174 of its first bank, and mutant 24 in the hold
term of ID 8 alone, since Yosys unrolls the candidate loop.

Mutant 15 is not only a false dependency, as it was judged before. Where bit
174 is clear, it reads as set, and a lookup at that position can hit the half
falsely. Where the bit is set, it reads as clear, and a lookup of an evicted
key at that position loses the dependency on its writer. Mutant 24 lets ID 8
stay a candidate while it is blocked, so it can be picked before its writer.
Both show at the ports only if the writer is not yet ready when its dependent
is, and a writer is not ready only while its header writes are pending. A
monitor of the pick, bound into a scratch build of the bench and not kept,
found that window in 39 of the 324 trials of the old sweep ("held pick,
pending writer"), never with a dependent on ID 8. The lowest free ID is
offered, so ID 8 is in use only while eight transactions are held.

A false dependency alone cannot be judged at the ports. It delays a
transaction only behind a writer whose header writes are pending, a few
cycles, and the interface specification leaves the order of transactions
that share no entry free. The new run therefore judges the order of
dependent transactions, which the specification fixes.

The new phase of ``dependency_ordering`` ("pending writer after rst_n") starts
each of its 30 trials from rst_n, so the banks, the free IDs and the active
filter half are known. With the plan's bank choice, an aligner brings every
group's last bank to 3, and the writer's eight records, one per group, all
land in bank 0. Its eight tail headers then take eight cycles to write, and
the writer stays pending while its first dependents become ready, with IDs 0
to 7 held and a short walk holding the pick. The trials sweep that walk's
length (2 to 4 records) and the writer's gap (0 to 9 cycles), which moves the
hold across the window. The writer's first record is evicted into filter
half 0 by its third record, on position 174, so the first dependent finds its
writer only there. The phase replaces the old sweep, and the run falls from
65,324 to 10,650 cycles.

Each trial was run alone on the mutant bench of that draw, built from the
run's ``mutated.v`` with the new testbench: mutant 15 fails 25 of the 30
trials and mutant 24 fails 10, each on the issue-order check, for example:

.. code-block:: text

   BENCH FAIL cycle 3449: transaction 428 issued while older transaction 427, which writes entry 05853f, is not

The trials rest on the RTL's timing and on its choice of the lowest free ID,
which the specification does not fix. A change to the header pool, the bank
choice or the pick can move the window out of the sweep, and the phase then
passes without testing it. The run prints nothing that shows the window was
reached, because nothing at the ports does.

Mutants that no port can tell apart
-----------------------------------

Mutant 93 holds the return valid register of the east quarter station at 1
after reset. That register feeds only two clock-gate enables, the quarter's
own return gate and, through ``quarter_rtn_valid``, the centre's return gate
and the centre's valid register, which feeds that gate alone. The mutant
therefore only keeps those two gates open. Each port station loads its
return registers with ``rtn_ok`` and ``rtn_data`` in the cycle a response is
due and with zero otherwise, and its gate is open in the due cycle, the cycle
after it and in reset, so from the second reset cycle on its outputs are zero
in every cycle in which its valid is low. A quarter station loads the OR of
its four ports, so in every cycle in which its gate is closed all four port
valids and its own valid are low, its inputs are zero and its registers
already hold zero. A load in those cycles changes nothing, and the same
holds for the centre. ``return_ok`` and ``return_data`` are the same in every
cycle, and so is every port, in any run that holds ``rst_n`` low for at least
two cycles before its outputs are judged (the interface requires eight). In
shift mode ``scan_en`` opens every gate anyway. Signoff's proof did not
settle it. The equality rests on that invariant, which holds only once reset
has acted.

Mutant 94 loads ``close_head`` with ``head_old`` in cycles with neither a
finish nor an abandon, and holds it at an abandon. Its only reader is the
checker, which copies it into ``head_q`` of the closing ID under
``close_valid``, and ``close_valid`` is registered at the same edge from
finish or abandon. After a finish the value is ``head_new`` in both designs.
After an abandon it differs, but it lands in ``head_q`` of a transaction whose
``discard_q`` is set. ``head_q`` reaches the sequencer only as ``pick_head``,
which it reads only when it pushes a pick into its queue, and a discarded
pick is never pushed (``queue_push`` requires ``!pick_discard``). The
discarded transaction's descriptor A is written from ``head_old`` directly,
and ``head_q`` is written again at the ID's next close, before the ID can be
picked. No port or register differs in any run.

Both stay as survivors. The bar of 14 of 20 in control logic allows them.

Other runs behind this record
-----------------------------

The same commits changed two other checks. The ``fatal_restore`` run failed
on any version change after a rejected RESTORE was on a port, though a flip
decided before the halt still reaches the ports within 8 cycles of the
stage's answer, as the interface states. The bench now accepts a change up
to 8 cycles after the answer and fails on a later one. A new phase holds the
closed batch with ``FLIP_GAP`` until the rollback of the open batch has
begun, so it flips just before the rejected RESTORE is answered, and it
sweeps the gap over 48, 64, 80, 96 and 112 cycles, because the window rests
on the unit's timing. The gaps of 64, 80 and 96 hit it, each 3 cycles before
the answer, and the phase fails unless one does. The bench of commit 54efcf4
stops at the first (``BENCH FAIL cycle 2167: version changed after a RESTORE
was rejected``), and the bench of commit 39a7ee4 passes.

The checker model now frees an ID as the RTL does, one edge after the take
(commit b3885a2). ``make model THREADS=2`` found no error, with 18,929,068
states of the message model in 198 s and 4,938,260 states of the checker
model in 156 s (4,632,492 before), and ``make model-faults THREADS=2`` caught
all ten planted faults.

Results
-------

All function checks ran with ``THREADS=2`` in ``build/`` of the worktree, on
the shared machine at a load of 11 to 14. The before column is the testbench
of commit 54efcf4, the after column that of commit 39a7ee4.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``make mutants``, all modules (bar 26 of 30)
     - 28 of 30
     - 30 of 30
   * - ``make mutants``, control logic (bar 14 of 20)
     - 18 of 20
     - 18 of 20 (93 and 94 as argued above)
   * - ``make coverage``, lines and branches
     - 99.8% and 99.1% (CI on commit 2622ef1)
     - 99.76% (1,268 of 1,271) and 99.10% (550 of 555)
   * - ``make bench``, entries per cycle of the workload run
     - 0.998
     - 0.998
   * - ``design`` and ``bench`` alone, run back to back
     - 48 s
     - 45 s
   * - simulated cycles of the twelve runs
     - 147,304
     - 95,237
   * - ``gatesim``, synthesized and final netlists of the first full pass
     - pass (whole sign-off run, flow of commit d6e1b43)
     - 24 of 24 runs pass (420 s)

The mutation check took 485 s before and 439 to 514 s after, as the load
varied. The cycle count is the figure that the load does not move. A stage
database in ``build/flow`` slows the function checks: with the first full
pass's ``final.odb`` linked there for ``gatesim``, ``design`` took 50 s
instead of 9 s and ``bench`` 88 s instead of 42 s.

Not checked: the trials for mutants 15 and 24 were counted on the mutant
bench of this draw only, and another ``--seed`` was not run. The flow and the
rest of sign-off were not run for these commits, since no RTL changed.

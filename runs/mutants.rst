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

Results on the frozen RTL
-------------------------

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

Runs on the RTL of commit 0aa42fd
---------------------------------

Commit 0aa42fd registers the header pool's room, decodes the chain per header
bank and copies the free slot count beside the register read multiplexer. The
draw is taken from each expression's text, so most mutants keep their numbers.
``signoff run signoff/tcu.toml --only mutants -j 2`` on commit aca67c8 (that
RTL with the testbench of commit 39a7ee4) gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 314 s
   note: all: set aside by rule, without proof, and redrawn: 6. Each changes only a RAM's idle pins,
     unused reads or order of words, or scan mode
   note: survivor 93 (control): rtl/tcu_trunk.sv:180: '|port_valid' stuck at 1, in the logic of
     u_trunk.g_quarter[1].rtn_valid_q
   note: survivor 94 (control): rtl/tcu_ingest.sv:474: u_ingest.abandon inverted as the condition of
     'end else if (abandon) begin', in the logic of u_ingest.close_head
   note: survivor 97 (control): rtl/tcu_header_pool.sv:106: u_ingest.u_header_pool.two_free stuck at 1

Mutants 93 and 94 are the two argued above. Mutants 6 and 97 are new.
Mutant 97 is caught after the changes below, and mutant 6 cannot be.

Mutant 6: a fetch that never meets another
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 6 holds ``sw_fetch_valid`` at 0 as the condition that clears
``sw_b_have_q`` in ``tcu_descriptors``. A new fetch then loads the flag from
``sw_b_ready && !sw_finish`` instead of clearing it, and the flag stays set
only if the fetch starts while the previous one has read descriptor B and not
yet A. The next fetch would then finish on the old B. ``tcu_regs`` never starts
a fetch in that state. It issues a fetch only while none is outstanding
(``issue = request_q && !outstanding_q``), and ``outstanding_q`` falls only
after ``sw_done``. The cycle of ``sw_finish`` clears both have flags, and both
read flags are clear by then. At every ``sw_fetch_valid`` the flag and
``sw_b_read_q`` are therefore 0, and the mutant loads the same 0 as the design.
No port or register can show it, and no test can kill it without a change to
the RTL.

The registers run already reaches the nearest case. A monitor of the
descriptor unit, bound into a scratch build of the bench and not kept, counted
17 writes to ``OUTCOME_SELECT`` that arrived while a fetch was outstanding, 16
of them after that fetch had read B while closes kept A busy. The register unit
held each one until the first fetch had ended. Eight more trials of that kind,
started 2 to 20 cycles into bursts of 64 one-record transactions, passed on the
run's mutant bench with ``+signoff_mutant=6`` and were dropped again. The
``registers``, ``axi_reset`` and ``workload`` runs pass on that bench too.

Signoff set mutant 6 aside in every run before that on commit a0496e7. Where its analysis does
not finish in time, the mutant stays a survivor, and the argument above then
answers it.

Mutant 97: a header pool that is never full
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 97 holds ``two_free`` of the header pool at 1, so ``room`` never falls.
Ingest then admits a record when no shared entry is free, and the insert of a
replaced tail is lost with its header. No run filled the pool that far. The
scratch monitor showed at most 4 of the 6 shared entries taken in any of the
twelve runs, and ``room_q`` low only in reset.

Shared entries pile up only in a bank whose header writes the walk blocks, and
the bank choice keeps a new record out of the bank that the walk reads. Tails
closing in one bank therefore spread whenever a walk of rotating banks passes
over them. Streams of one-record-per-group transactions behind an aligner of
24 lengths reached 4 entries and were dropped.

The new phase "header pool full after rst_n" of ``dependency_ordering`` has six
trials from rst_n. An aligner brings every group's last bank to 0. A
transaction with three records of each group (banks 1 to 3) follows after the
aligner's walk, so that its own walk never reads bank 0. A transaction with one
record of each group in bank 0 comes next, and its walk reads header bank 0 for
eight cycles. A 32-record transaction then closes eight tails in bank 0 as that
walk begins, and the next transaction, two records of each group, replaces the
waiting tails and links its own records, which needs more than the six shared
entries. The gap before the closing transaction (0 to 5 cycles) moves its
close across the walk. The bench counts the cycles in which the last
transaction's records wait for ``upd_ready`` and fails the phase without one.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - RTL of commit 0aa42fd
     - pass; ingest stops in all six trials, 12 cycles in all, and in the third
       all six shared entries are taken
   * - local pool with ``two_free`` held at 1
     - ``BENCH FAIL cycle 15843: WRITE on group 2 to entry 0a3194 (mask ffff,
       data 0c4eb513...) matches no record`` in the third trial, where an
       insert finds all six entries taken; ingest never stops in any trial, so
       the phase's count fails as well

Only the gap of 2 cycles fills the pool far enough to lose a header, and the
sweep spans two cycles on either side of it. The stalls come in every trial, so a change that moves the window far enough to
lose them fails the phase, but one that moves only the loss out of the sweep
passes unnoticed.

False dependencies at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements let disjoint transactions commit back to back. A false
dependency does not show in any rate run. A local copy of ``tcu_pick`` in which
every ID is also blocked by all older allocated IDs (scratch, never committed)
passes ``workload`` at 0.999 entries per cycle and the dependent chains of
``short_transactions`` at 1.000, because a dependent is picked in the cycle
after its writer. The order shows only while an older transaction is not
ready, that is, while its header writes wait.

The new phase "disjoint issue after rst_n" of ``dependency_ordering`` has eight
trials, each from rst_n. An aligner brings every group's last bank to 3, and a
writer then puts one record of each group in bank 0, so its eight tail headers
take eight cycles to write. Six one-record transactions follow. No two keys of
a trial share a checker set, and the table and filter are empty after rst_n, so
nothing depends on anything. For each follower the bench counts the idle port
cycles from its last record plus 15 cycles (the lag a of the plan) to its first
write and fails above one. It also counts the followers issued before their
writer and fails the phase if there are none.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - RTL of commit 0aa42fd
     - pass; 31 of 48 followers issued before their writer, at most one idle
       cycle
   * - serialised copy of the pick
     - ``BENCH FAIL cycle 17556: ports idle for 2 cycles while transaction
       1298, which depends on no other, was ready``; with the failure made a
       message, at most 1, 2 and 5 idle cycles in the first, second and other
       six trials, no follower issued before its writer, and ``BENCH FAIL
       cycle 19140: the case this phase exists for was not exercised``

The idle cycle that the check allows occurs on the RTL. In five trials the
last follower's own header write queues behind the writer's tails, and a
monitor of the pick showed its pending bit clear two cycles after the
writer's. The writer is then picked first, as the oldest, and the follower's
window holds one idle cycle. Against the serialised copy the idle count
alone misses the first trial, where only the missing overtake shows it, and
has a margin of one cycle in the second and four in the others. Both rest on
the RTL's timing.

Held pick on every ID
~~~~~~~~~~~~~~~~~~~~~

Yosys unrolls the candidate loop of ``tcu_pick``, so a mutant of the hold term
sits in one ID. The draw still places mutant 25 in ID 8. A local copy of the
pick in which a plusarg lets the hold of one chosen ID ignore its blockers
(scratch, never committed) showed that the old sweep of the phase "pending
writer after rst_n" caught IDs 3, 4 and 8 to 10 and missed the other eleven.

The dependents' IDs follow from the number of one-record transactions queued
before the short walk, so the phase now sweeps that number too. Single-trial
cases at 618 points (0 to 15 queued transactions, walk lengths 2 to 4, writer
gaps up to 27 cycles, three transactions after the short walk), each run with
every ID mutated, gave the ten rows that the phase now uses, 45 trials in all
against 30. Another 630 points with five to nine transactions after the short
walk caught no ID. With ``N_INFLIGHT`` 16, the blocked dependent of each ID is
picked early in at least three trials:

.. list-table::
   :header-rows: 1

   * - IDs
     - Failing trials of 45, each ID
   * - 0 to 4
     - 11, 13, 11, 25, 13
   * - 5 to 10
     - 6, 5, 5, 5, 7, 5
   * - 11 to 15
     - 4, 4, 5, 3, 3

Every one of the 16 copies fails the full run, for example ``BENCH FAIL cycle
13821: transaction 1171 issued while older transaction 1170, which writes entry
05e778, is not`` for ID 15. Mutant 15, the filter bit, fails 36 of the 45
trials run alone on the mutant bench of the run above (25 of 30 before). The
phase still rests on the RTL's timing and on its choice of the lowest free ID,
and nothing at the ports shows that a hold was reached. A shift of a cycle or
two now leaves each ID covered by a neighbouring gap.

Register read
~~~~~~~~~~~~~

Coverage listed the read case of ``OUTCOME_SELECT`` as missed, since no run
read that register. The ``registers`` run now reads it after reset and after
two fetch pairs in which the later write must win.

Results on the RTL of commit 0aa42fd
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All function checks ran with ``THREADS=3`` in the worktree's build folder.
The before column is commit aca67c8 (the testbench of commit 39a7ee4), the
after column commit d2a7410.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``make mutants``, all modules (bar 26 of 30)
     - 30 of 30 (6 set aside and redrawn)
     - 30 of 30 (6 set aside and redrawn)
   * - ``make mutants``, control logic (bar 14 of 20)
     - 17 of 20 (93, 94 and 97 survive)
     - 18 of 20 (93 and 94 survive)
   * - ``make coverage``, lines
     - 99.70% (1,321 of 1,325)
     - 99.77% (1,322 of 1,325)
   * - ``make coverage``, branches
     - 98.98% (581 of 587)
     - 99.15% (582 of 587)
   * - ``make bench``, entries per cycle of the workload run
     - 0.998
     - 0.998
   * - simulated cycles of the twelve runs
     - 95,237
     - 103,955
   * - hold-term copies of the pick caught, one per ID
     - 5 of 16
     - 16 of 16
   * - serialised copy of the pick
     - passes every run
     - fails ``dependency_ordering``
   * - most shared entries of the header pool taken in any run
     - 4 of 6
     - 6 of 6

The mutation check took 314 s before (``-j 2``) and 184 s after. The lines
still missed are the default arms of the rollback engine's two case
statements, which no state reaches, and the branches also the two jumps that
are not taken at once and a drain during a pending reissue.

Not checked: mutant 6 was never simulated by signoff, which set it aside in
every run, and another ``--seed`` was not run. The local copies of the pick
and the header pool and the monitors were scratch builds and are not in the
repository. ``gatesim``, the flow and the rest of sign-off were not run for
these commits, since no RTL changed.

Results on the RTL of commit a0496e7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit a0496e7 clears ``upd_ready`` from the first retimed stage of
``rst_n``, which moves mutant 94 from line 474 to line 477 of
``rtl/tcu_ingest.sv``. The testbench of commit 3e530ee checks ``axi_phase``
against ``clk`` divided by two and counts the first AXI4-Lite read after
``rst_n`` in ``clk`` cycles, which catches mutant 20 (the divider's enable
register inverted, so ``clk_axi`` runs at the ``clk`` rate).
``make mutants THREADS=2`` with the testbench of commit 3352401 gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 437 s
   all: 96.667 % (at least 85), 29 of 30 caught
   control: 90 % (at least 70), 18 of 20 caught
   survivor 6 (all): rtl/tcu_descriptors.sv:99: u_descriptors.sw_fetch_valid stuck at 0 as the condition of
     'if (sw_fetch_valid) begin', in the logic of u_descriptors.sw_b_have_q
   survivor 93 (control): rtl/tcu_trunk.sv:180: '|port_valid' stuck at 1, in the logic of
     u_trunk.g_quarter[1].rtn_valid_q
   survivor 94 (control): rtl/tcu_ingest.sv:477: u_ingest.abandon inverted as the condition of
     'end else if (abandon) begin', in the logic of u_ingest.close_head

Signoff simulated mutant 6 in this run instead of setting it aside, and the
argument in section "Mutant 6: a fetch that never meets another" answers it.
Mutants 93 and 94 are those argued above. No other seed was run.

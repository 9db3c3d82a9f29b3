R06: the drain wait arm and mutants 93, 106 and 110
===================================================

We looked for bench stimulus that reaches the accumulator's drain wait arm
(``feu_acc.sv:386``) and catches the three control mutants that survived R04.
None of them can be reached from the ports, for the reasons below, so no bench
run was added or changed and the sign-off bench is still the twelve runs of
R04. What was added instead is a check that keeps those reasons true:
``make test`` now runs the twelve runs in the simulator with
``tests/cases/feu_tb_internal_checks.sv`` bound inside the design, and that
check fails as soon as a schedule or RTL change makes the arm or the mutants
reachable.

Drain wait arm and mutant 93
----------------------------

Slice updates are pushed only while the lanes hold a factor and the pipeline
runs. The schedule pushes the last update of a lanes period in cycle 424
(P - 2 at three lanes), and the drain starts in cycle 16 of the token's own
lanes period, so at least 17 core cycles pass between the two. In that time
the update loop empties: the queue never holds more than two updates, and
each one leaves the loop five cycles after it issues. A stall cannot shorten
the gap, because it stops the period counter while the accumulator runs on.
The pose values do not matter either, because the loop's hazards depend only
on whether two updates name the same pose, and the schedule fixes that. The
drain therefore always finds ``loop_empty`` true in its first wait cycle, and
the wait arm is never taken.

Mutant 93 drops ``write_valid`` from ``loop_empty``. For the reason above it
never changes when a drain starts. Its one other effect is on ``acc_busy``,
which makes STATUS[1] (busy) fall one core cycle earlier after the last
write-back when nothing else is busy. The specification gives no cycle for
that, so no bench check of it could rest on the specification.

Mutants 106 and 110
-------------------

The macros of beats 1 to 3 in the factor buffer are read only in the last
cycle of a period in which S1 holds a token, and they hold their data until
the next read. The information words therefore change only in cycle 0 of a
period. Mutant 106 loads Omega in every cycle without a stall and mutant 110
in every cycle but 0. Both load the same words as cycle 0 does by cycle 1 at
the latest, which is before the broadcast register first reads Omega. Back to
back factors already make the words differ between the last cycle of one
period and cycle 0 of the next (the workload run does that 41 times), but no
port can cause a read of these macros in any other cycle.

Checks
------

Both checks run in each of the twelve runs (``make bench-sim``):

- ``feu_tb_acc_checks`` fails when the drain sequencer waits for the loop,
  and prints the drain starts, the fewest cycles from a slice update to a
  drain start and the deepest queue.
- ``feu_tb_hessian_checks`` fails when the information words change in any
  cycle other than 0, and prints how often they changed.

``make bench-sim-negative`` runs ``test=drain_barrier`` on two broken copies
of the RTL made under ``build/``: a front end that starts the drain in cycle 2
and a factor buffer that also reads the beat 1 macro at every head take. Each
must fail in its own check, and both do::

    build/bench/test=workload.log: feu_tb_acc_checks: drain starts 1, the nearest 17 cycles after a slice update, queue depth at most 2, waits 0
    build/bench/test=full.log: feu_tb_hessian_checks: information word changes 134, after cycle 0 0
    build/bench/negative/drain_cycle/test=drain_barrier.log: failed in feu_tb_acc_checks as expected
    build/bench/negative/information_read/test=drain_barrier.log: failed in feu_tb_hessian_checks as expected

Every one of the twelve runs reports the nearest drain start 17 cycles after
an update, a queue depth of at most 2 and no word change after cycle 0.

We also ran the sign-off's mutant build of the bench with mutants 93, 106 and
110 on through 19 runs, the sign-off's twelve and seven more with other
seeds and back-pressure on the odometry, specials, drain_barrier,
small_angle and edges cases. All 57 ended in BENCH PASS, as did the same 19
runs with no mutant on.

Results
-------

Sign-off run ``--only lock,design,bench,coverage,mutants -j 4`` at the commit
before this record (the mutants at the default draw)::

    PASS  bench        16 of 16 items passed, 148 s
    PASS  coverage     5 of 5 items passed, 206 s
    coverage branches pass 99.92 % (at least 90), 1251 of 1252 covered; not rtl/feu_acc.sv:386 (else)
    mutants control pass 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)
    note: survivor 93 (control): rtl/feu_acc.sv:355: u_acc.write_valid stuck at 0 in '!write_valid', in the logic of u_acc.loop_empty

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 23eca18, coverage from R04)
     - After (commit of this record)
   * - Lines
     - 100% (1782 of 1782)
     - 100% (1782 of 1782)
   * - Branches
     - 99.92% (1251 of 1252)
     - 99.92% (1251 of 1252)
   * - Mutants, all modules
     - 29 of 30
     - 29 of 30
   * - Mutants, control logic
     - 16 of 20
     - 16 of 20
   * - Survivors
     - 7, 93, 97, 106, 110
     - 7, 93, 97, 106, 110
   * - ``make test``
     - 10 of 10
     - 11 of 11 (block bench in the simulator added)

What is left
------------

The wait arm stays uncovered. An exclusion in ``signoff/feu.toml`` with the
reason above would close it, and the acc check would then guard that reason.
Mutants 7 and 97 keep their reasons from R03. The bound checks run only in
the simulator under ``make test``, because the sign-off's bench may not reach
inside the design, and they were not built in Verilator.

R04: code coverage of the block bench
=====================================

The block bench runs twelve times under the sign-off's coverage check
(``signoff run signoff/feu.toml --only coverage -j 4``), which counts lines
and branches (both arms of each if and ?:, each case item) over all runs
together. The bar is 90% for each.

.. list-table::
   :header-rows: 1

   * - Metric
     - Before (commit a2dc3f9)
     - After (commit of this record)
   * - Lines
     - 97.48% (1739 of 1784)
     - 100% (1782 of 1782)
   * - Branches
     - 96.65% (1212 of 1254)
     - 99.92% (1251 of 1252)

Stimulus
--------

The new run ``+test=edges`` has three phases, with a core reset between
them:

- The ``edges`` case, generated from the model by
  ``tests/cases/gen_edge_cases.py``: two H_ii words of 2e38 that overflow to
  infinity in the accumulator, two gradients of 1.5 and -1.0 times 2^-126
  that sum below 2^-126, zero updates into gradient words near 2^-110, and
  measured angles of n pi / 32 for n = 33 to 64, which take the SFU's
  sin/cos table through its upper half. Each factor header is held back to a
  point of its own period, stepping one cycle at a time across the period
  boundary, so that inbound beats meet the head take and the information
  read and wait in the skid buffer.
- Loaded-pose flags. With only pose 0 loaded after rst_n, a factor on each
  of poses 1 to 63 is dropped. Pose 15 then works once loaded, and a second
  core reset clears it again (FACTOR_ERRORS, FACTOR_COUNT and the records are
  checked).
- A drain ahead of 66 factors with the sink held. The port must take the
  64 factors that fill the buffer, at most the two skid-buffer beats after
  them (0 were taken), and keep tready low for two more periods with STATUS
  showing 64 stored factors.

The bench allows twelve runs, so the two back-pressure runs became one
(``+test=backpressure +case=workload,drain_barrier +seed=3``), which streams
both cases back to back. Every case loads its poses and ends with a drain, so
the model's records hold for the pair.

Exclusions
----------

.. list-table::
   :header-rows: 1

   * - Module
     - Items
     - Reason
   * - ``feu_sfu_tables``
     - ``default`` of the sin and cos tables
     - the table step is clamped to 0 to 64 in ``feu_sfu`` and every step
       has its own item

What is left
------------

One branch is not reached: the wait arm of ``if (loop_empty)`` in the
accumulator's drain sequencer (``feu_acc.sv:386``). The drain starts in
cycle 16 of the token's lanes period, and no run had an update still in the
queue or loop then. It was not excluded, because it has not been shown that
no stall pattern can leave one there.

The sign-off's design and bench checks pass (12 runs, 8.5 s of simulation
in all, the longest 1.8 s), and so do ``scripts/run_tests.sh`` (10 of 10)
and every run in the simulator. The mutant results are in
``r03_mutants.rst``.

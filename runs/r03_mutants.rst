R03: mutants and the RTL as the mutant flow reads it
====================================================

The first mutant run (commit 88a5420) stopped before drawing any mutant: with
no mutant on, ``test=workload`` failed on the RTL as the mutant flow's reader
(Yosys with read_slang) builds it::

    BENCH FAIL at 1914.375 ns, cycle 1531: m_axis beat 0 differs in 7
      expected 0c118437437a8f8f...  received 00000000037a8f8f...

The same source passed in Verilator with registers started at zero, at ones
and at random, so the difference lay in how the source was read, not in its
start state. Swapping one module at a time for its read netlist in the block
bench found two: ``feu_acc`` (every write-back carried zero sums) and
``feu_hessian`` (H_ij word 7 of every record was lost). Both wrote a vector
through an index that changed inside a loop, or through a signal index, in
combinational code. Rewritten with constant indices (a loop over every word
and an equality compare), both read netlists pass the unit and block benches
(commits 4bee5d0 and 38bf383). A first rewrite of the operand register file's
ownership masks as a loop of compares made the reader run for more than ten
minutes; a one-hot shift per schedule slot reads in seconds (a96f352 and the
commit after it).

The second run passed (commit of this record): lock, design, bench (16
items) and mutants (2 items) in about 14 minutes at 6 cores. Seven mutants
survived, within the bars:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Outcome
   * - 7
     - ``feu_axis_in.sv:149``, occupancy bit 6 stuck at 0 in full_next
     - still survives (``test=edges`` fills the buffer to 64 and checks that
       tready stays low): the mutant differs only at an occupancy of 127, and
       the occupancy never passes 64, so it is equivalent in every reachable
       state
   * - 10
     - ``feu_fp_add.sv:49``, ``!zero_b`` stuck at 1
     - caught by ``test=edges``: zero updates into gradient words near
       2^-110, checked in the drain record
   * - 16
     - ``feu_pose_store.sv:46``, reset value of pose_valid bit 15
     - caught by ``test=edges``: after rst_n only pose 0 is loaded, and a
       factor on each other pose is dropped
   * - 93
     - ``feu_acc.sv:355``, write_valid left out of loop_empty
     - the drain starts 16 cycles into the period, long after the last write
   * - 97
     - ``feu_csr.sv:107``, FACTOR_COUNT bit 23
     - a long counter that no short run reaches: bit 23 needs 2^23 factor
       records (about 3.6e9 cycles at 426 a factor), FACTOR_COUNT is read-only
       and only rst_n clears it, so no run can preload it
   * - 106, 110
     - ``feu_hessian.sv:224``, the cycle of omega_load
     - the macros hold their read data, so loading Omega in other cycles loads
       the same words

The whole CI script ran from a clean clone with an empty HOME in 22 minutes
(exit 0): own tests 10 of 10, sign-off lock, design, bench and mutants,
synthesis and placement, equivalence of the placed netlist (38 s), the early
sign-off run (placement, sdc, constrained, exceptions) and the floorplan and
scan check.

A third mutant run (``signoff run signoff/feu.toml --only mutants -j 4``,
after the edges run was added, 771 s) drew the same mutants. Mutants 10 and
16 are now caught by ``test=edges``, and 7, 93, 97, 106 and 110 survive:
29 of 30 caught over all modules and 16 of 20 in control logic.

R30: trial synthesis of the 256-keyframe part
=============================================

Release 4.0 adds ``feu_kf256``, the 900 MHz evaluator with 256 keyframes,
beside the compact part. One RTL carries both; ``FEU_KF256`` in
``design_kf256.json`` selects 256. This record covers the first synthesis
of the new part, the proof that the 64-keyframe RTL is still release 3.0's,
and a rebuild of release 3.0 from its commit. Placed timing of the new part
is in the floorplan trials (R31).

Release 3.0 rebuilt
-------------------

A clean clone of 2e9ffd2, the release commit of 3.0, was rebuilt once with
``make gds`` into an empty build folder, without a sign-off, in 196 s. Its
DEF and GDS equal R28's:

.. code-block:: text

   6eff7e7b9989cc98d9b619ee2b3ebe6be5e96262861540fa5ccd958f59757033  build/pnr/final.def
   0eef93c6fdfc855a7de309d5ab9b1a4c68d52063f9fc11ffdd78889ccb275593  build/gds/feu.gds

The 64-keyframe part
--------------------

With the derivative's RTL in, ``make PART=compact synth`` gives release
3.0's netlist byte for byte (sha256 9081d349... for both), with the same
16,512 register names. ``make eq-release-3-0`` takes 3.0's sources from
2e9ffd2, synthesizes them with their own makefile and proves that netlist
equal to the current RTL at 64 keyframes:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0;
   golden_x: dont_care ... boxes, compared at their pins alone: 10
   eq: exit 0 after 24 s

The check leaves registers free rather than pairing them by name, so it
proves the outputs equal and not the register names. The name list was
compared separately, as above. CI runs both parts' checks (DR-31).

Cells by module
---------------

``make PART=kf256 synth`` at the slow corner, with scan flops added only at
the floorplan:

.. list-table::
   :header-rows: 1

   * - Instance
     - 3.0 (R28)
     - feu_kf256
     - Change
   * - ``u_acc``
     - 13,651
     - 17,261
     - +3,610 (960 valid bits and their decode, 235-flop record stage)
   * - ``u_pose_store``
     - 260
     - 1,395
     - +1,135 (192 loaded flags, 265-flop write stage)
   * - ``u_axis_in``
     - 1,205
     - 1,485
     - +280 (256:1 loaded reads, check stage)
   * - ``u_axis_out``
     - 3,091
     - 2,877
     - -214 (drain data now from the record stage)
   * - ``u_hessian``
     - 26,688
     - 26,844
     - +156
   * - ``u_front``
     - 13,704
     - 13,781
     - +77
   * - ``u_csr``, ``u_factor_buf``, top
     - 3,071
     - 3,069
     - -2
   * - Total
     - 61,670
     - 66,712
     - +5,042

The plan estimated about 64,500 cells. The count is 3.4% above it, mostly
the two stages that the plan asks for (pose write, drain record) and the
valid bits' decode. The cell area without macros is 10,627 um2 against
3.0's 9,822 um2 (+805 um2). Registers are 18,015 against 16,512:

.. list-table::
   :header-rows: 1

   * - Added registers
     - Count
   * - Slice-valid bits and loaded flags
     - 960
   * - Pose store write stage
     - 265
   * - Drain record stage
     - 235
   * - Wider pose IDs (queue, loop stages, drain counter)
     - 26
   * - Loaded-check stage
     - 16
   * - Reset copy for the valid banks
     - 1

Timing at synthesis
-------------------

The layout estimate at SS gives +3.4 ps (3.0: +2.2 ps), and the ideal-clock
figure is -255.4 ps (3.0: -260.0 ps), with the same worst paths as 3.0 (the
accumulator's adder and the front end's FMA issue). Three points were
changed in the RTL at 256 before this run, each switched off at 64:

- The loaded check (two 256:1 reads and the compares) takes a stage. The
  pose IDs are registered as the header pops and the check is made in the
  next cycle, which the ordering rules allow because no pose is accepted
  while a factor is in the parser and the factor's last beat comes at
  least two cycles later.
- The drain's record data goes through a stage in the accumulator before
  the outbound port, because the accumulator stands in the northwest part
  and the outbound pins are on the south edge.
- The 1,024 slice-valid bits take their reset from a registered copy of
  ``rst_n``. Without it ``rst_n`` had 1,818 loads, and the reset-to-ready
  gate and the valid reset had +0.9 and +1.4 ps. The copy holds the bits
  clear one cycle longer after the reset, when no update can issue.

The 1,024-bit valid read, its write decode and the macros' chip enables got
no stage. They are read at placement on the floorplan trials (R31).

Not run here: placement, the bench of the new part, coverage and mutants.

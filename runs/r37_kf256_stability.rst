R37: placer inputs and stability set of feu_kf256's floorplan
==============================================================

Release 4.1 makes the accumulator row's seam legal, and asks whether the
layout keeps its figures when a macro moves by one grid step. Everything here
ran on main between 8157c34 and 405fa52, four threads a run, from the
part's 4.0 netlist (``build/kf256/synth/feu.v``, sha256 ``c2539163...``, the
same as R35's). ``make PART=kf256 stability-set`` gives the tables, each case
from the floorplan to global route in a folder of its own.

Placer inputs
-------------

The global place stage now writes what the placer starts from
(``placer_inputs.txt``: rows, fixed cells, blockages, guide regions and the
movable cells), and ``scripts/compare_placer_inputs.py`` compares two of
them. Between R35's 14 nm seam and the abutted row that 4.1 takes, exactly
one entry differs:

.. code-block:: text

   row         2745 and   2745 entries, 0 differ
   fixed       6613 and   6613 entries, 1 differ
             u_acc.u_acc_2.u_ram: fakeram7_256x256 104.112 120.936 R180 FIRM -> fakeram7_256x256 104.098 120.936 R180 FIRM
   blockage      13 and     13 entries, 0 differ
   region         3 and      3 entries, 0 differ
   movable        1 and      1 entries, 0 differ

``u_acc_3`` stays put, because its place is snapped to the grid after the
channel. Rows, taps, endcaps, the channel keep-outs, the spare sites'
blockages, the three guide regions and the netlist are the same, so nothing
but the macro differs. With the east pair one grid step further (0.446 um
gap) the rows under the row's east half also start 0.432 um further east,
from x 139.4 um to the die's east edge, and their 994 taps and endcaps move
with them, and the gap gets its blockage. The guides and keep-outs do not
depend on the row's position.

Yet the first global route of the abutted row overflows by 892 tracks on 720
edges, against 511 on 422 for R35's seam. The cause is the timing-driven
global placer's sensitivity to a 14 nm move, not a box edge.

Where the overflow gathers
--------------------------

The bad placements share one pattern. The Hessian former's lane 1 leaves the
band under the row's east pair for the middle of the band, the
accumulator's slot 2 leaves slots 0 and 1 for the east pair's channel, and
the overflow gathers over the macros: 1,321 edges in the one-step case of
the first set, against 122 in a good one. The congestion report of the
routability attempt's worst case (below) has 4,602 of its 4,763 congested
edges horizontal, most of them over the factor buffer's east column (x 80 to
120 um) and over ``u_acc_1``.

Above a macro only M5 to M7 are free, and M6 is the one horizontal layer.
The operand register file, guided into the lanes' box, shares 674 nets with
the factor buffer, whose pins face the channel between its two columns, so
those nets cross the east column's 33 um on M6 or go round it. Lanes 0 and 2
sit west of the column (at x 16 and 73 um), outside the lanes' box, which
the guide regions hold for the register file and the pose write stage alone,
and share another 88 nets with the register file. The crossing is near its
capacity in every placement, and a small move of the Hessian lanes or the
accumulator's slots tips it.

The set
-------

The bars are read at the first global route, before the stage's repairs:
no edge short of real tracks, at most 794 tracks and 544 edges over the
adjusted capacity; setup at placement at least -55.6 ps at SS (5% of the
period); after detailed placement every register within 60 um of a spare of
each kind and every control register within 22 um.

The spare groups are sited after the improvement pass and only legalization
follows, at most 4 um a cell, so the control reach holds in every case of
every set below (17.1 to 20.0 um, with at most 3.1 um of legalization).
The hold repairs at global route time on the placement's estimate and put
in 8 to 214 buffers a case, against 1,050 in R35. The overflow bar is missed.

Seam one grid step further than R35 (0.446 um, hard blockage), no other
change:

.. code-block:: text

   case      seam um        first route short           repaired hold buf setup ps  reach control lanes  verdict
   chosen      0.446   2824 on 2423 edges     0   2556 on 2489 edges       38    -56.7   55.2    17.4    21  misses: overflow, setup
   east_1      0.878    535 on  449 edges     0    482 on  434 edges       84    -15.4   55.3    17.4    16  meets the bars
   east_2      1.310    585 on  507 edges     0    542 on  498 edges       15     23.0   55.2    17.1    37  meets the bars
   row_1       0.446    202 on  188 edges     0    195 on  194 edges       78    -31.2   55.3    19.4     2  meets the bars

Three attempts at margin followed, each on the 0.446 um seam:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Why
     - First route, four cases
     - Result
   * - Lane 1 guided to the band under the east pair, slot 2 to the band
       above the factor buffer
     - hold the two units that flip
     - 3,980 to 9,287 tracks; setup -68.6 to -225.2 ps; control reach 38 to
       53 um
     - worse everywhere. A guide is a fence: every other cell is kept out
       of its box, so the accumulator's 742 um2 above the factor buffer
       were pushed over the macros and away from the spare groups
   * - Routability-driven global placement
     - spread cells where the placer's own routes crowd
     - 958 to 6,153 tracks; setup -24.8 to -156.3 ps
     - worse; the inflation does not remove the crossing
   * - Lane 2 guided into the lanes' box with its register file
     - take 52 of the crossing nets off the factor buffer's column
     - 2,533 to 4,862 tracks; lanes' region 74 to 329 edges
     - worse; the lanes' box is too full for a lane more

The abutted row, which 4.1 takes (``doc/plan.rst``, Release 4.1), with the
committed settings (405fa52):

.. code-block:: text

   case      seam um        first route short           repaired hold buf setup ps  reach control lanes  verdict
   chosen      0.000    892 on  720 edges     0    717 on  590 edges       29     23.8   55.9    20.0    20  misses: overflow
   east_1      0.432   4552 on 3967 edges     0   4138 on 4090 edges       14   -108.5   55.1    17.4    27  misses: overflow, setup
   east_2      0.864    558 on  484 edges     0    554 on  491 edges       20     20.1   55.4    20.0    21  meets the bars
   row_1       0.000    623 on  565 edges     0    618 on  577 edges      214     18.9   55.2    17.5    19  misses: overflow
   spread: tracks 558 to 4552, edges 484 to 3967, after_tracks 554 to 4138, setup_ps -108.5 to 23.8, reach_um 55.08 to 55.917, control_um 17.388 to 19.98, lanes_edges 19 to 27
   stability: 3 of 4 cases miss a bar

.. list-table:: Beside R24, R28 and R35
   :header-rows: 1

   * - Figure
     - R24 (2.1)
     - R28 (3.0)
     - R35 (4.0)
     - R37, abutted row, four cases
   * - First global route, tracks on edges
     - 794 on 544
     - 208 on 174 (after repairs)
     - 511 on 422
     - 558 on 484 to 4,552 on 3,967
   * - After the stage's repairs
     - not recorded
     - 208 on 174
     - 476 on 422
     - 554 on 491 to 4,138 on 4,090
   * - Worst control register after detailed placement
     - 21.7 um (routed)
     - 20.5 um (routed)
     - 24.1 um
     - 17.4 to 20.0 um
   * - Lanes' region, single-track edges at global route
     - 4
     - 8
     - 10
     - 19 to 27

What failed or went unchecked
-----------------------------

- The overflow bar: three of the four cases of the chosen floorplan miss it,
  and the spread is 558 to 4,552 tracks. With three well-founded attempts
  missed, the target stays pending with its cause, the factor buffer's
  crossing on M6. Moving the crossing off the column (the register file
  into the factor buffer's channel, or the factor buffer turned so that a
  column faces the lanes) is a floorplan change that this release did not
  try.
- Setup at placement in the one-step cases (-56.7 and -108.5 ps) follows the
  same placements.
- The stability set stops at global route; only the chosen case was routed
  (R38).

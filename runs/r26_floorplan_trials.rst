R26: floorplan trials of release 3.0
====================================

Release 3.0 puts the 900 MHz part of release 2.1 on a compact outline, a
die of at most 50,000 um2 (``signoff/feu_compact.limits.toml``). The trials
below took the frozen 2.1 netlist through the layout flow on the new
outline, from the floorplan to the routed database, and were judged at
global route in the records' terms: no edge short of real tracks, overflow
over the adjusted capacity no worse than R24's 794 tracks on 544 edges,
read by region (``make region-reports``), the lanes' region no worse than
R24's, the lanes' wire lengths beside R24's, and a placed WNS at SS within
5% of the period (55.6 ps). Region figures of R24 come from the same report
run on R24's databases.

Step 0: release 2.1 rebuilt
---------------------------

A clean clone of c38f88e, the last commit of release 2.1, was rebuilt once
with ``make gds`` into an empty build folder, without a sign-off, in 5.6
minutes. Its DEF and GDS equal R24's:

.. code-block:: text

   ebd9fb4c50134922e910045039e485b3b8764ca4f62ddc669110bca02cd21ad2  build/pnr/final.def
   cd6f36f955205d14e0e0266dda44f79181808f2aad7154b043a182917a15f10a  build/gds/feu.gds

Outline
-------

Die 272.160 x 181.440 um (49,381 um2, both sides on the die grid), notch
95.040 x 73.440 um from (177.120, 108.000), core margin 2.16 um. The L
core is 40,460.1 um2, and the frozen netlist with its scan flops and the
macros (26,586.3 um2) fills 65.7% of it at the floorplan. The grid gives
22 feed points on VDD and 16 on VSS (2.1: 29 and 20). Every trial kept
2.1's arrangement: factor buffer and accumulator as two-macro columns in
the south leg, each pair facing a 25 um channel, pose store along the
north edge, macros in R0 and MY only. The macros' places are in
``build/pnr/floorplan.json``; for T1, T3 and T4:

.. list-table::
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
     - Orientation
   * - ``u_factor_0``, ``u_factor_1``
     - 27.216
     - 49.680, 2.160
     - MY
   * - ``u_factor_2``, ``u_factor_3``
     - 85.536
     - 49.680, 2.160
     - R0
   * - ``u_acc_0``, ``u_acc_1``
     - 178.416
     - 49.680, 2.160
     - MY
   * - ``u_acc_2``, ``u_acc_3``
     - 236.736
     - 49.680, 2.160
     - R0
   * - ``u_pose_a``, ``u_pose_b``
     - 27.216, 85.536
     - 131.760
     - MY, R0

The two-macro stacks end at 96.48 um, 9.4 um under the south leg's top
(2.1: 26.6 um). Between the factor buffer's east column and the
accumulator's west column the lanes have 59.6 um (2.1: 97 um).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed WNS (ps)
     - Overflow at global route
     - Lanes' region
     - Factor channel, accumulator channel
     - GRT WNS setup, hold (ps)
     - Routed WNS setup, hold (ps)
   * - R24 (2.1)
     - 2.1's outline, density 0.62
     - +24.6
     - 794 tracks on 544 edges
     - 4 edges
     - 4, 415 edges
     - +37.9, +5.9
     - +46.0, +5.9
   * - T1
     - compact outline, inbound strip 25 um, density 0.70
     - +23.9
     - 264 tracks on 234 edges, 0 short
     - 17 edges
     - 4, 153 edges
     - +22.9, +4.5
     - +21.7, +5.3
   * - T2
     - inbound strip 18 um, so the lanes have 66.6 um
     - +3.6
     - 287 tracks on 251 edges, 0 short
     - 10 edges
     - 27, 156 edges
     - +25.2, +6.2
     - +25.5, +5.6
   * - T3
     - T1 with routability-driven global placement
     - +23.9
     - as T1
     - as T1
     - as T1
     - as T1
     - as T1
   * - T4
     - T1 at density 0.66
     - +21.0
     - 256 tracks on 219 edges, 0 short
     - 4 edges
     - 18, 149 edges
     - +22.8, +5.4
     - +28.2, +2.8

T1 met every bar but the lanes' region: 17 edges, each one track over,
all in the lanes' cluster just east of the factor buffer's east column
(x 126 to 148 um, y 41 to 88 um), on nets of the Hessian former. T2 gave the
lanes 7 um more by narrowing the inbound strip, which left 10 edges there
but moved 27 into the factor buffer's channel, and one control register
ended 37.0 um from its nearest spare group, over the 25 um reach. T3 asked
the global placer for routability-driven placement and got T1's placement
bit for bit: the placer already iterates on its routing estimate. T4 lowered
the target density from 0.70 to 0.66, which spreads the lanes' cluster;
the lanes' region is then at R24's 4 edges and the whole block at 256
tracks on 219 edges. T4 is the floorplan taken on (630b681).

Regions of T4 at global route
-----------------------------

``make region-reports`` on T4's global route, room less the macros:

.. code-block:: text

   region           room_um2 cells_um2 density   edges overflow
   inbound            2597.8    1521.2   0.586       0        0
   factor_channel     2364.6     870.3   0.368      18       26
   above_factor        857.1     403.9   0.471       0        0
   lanes              6182.4    3524.1   0.570       4        4
   acc_channel        2364.6    1109.1   0.469     149      173
   above_acc           857.2     332.3   0.388       0        0
   northwest_west     5452.8    2571.6   0.472       4        4
   northwest_east     4125.4    2224.9   0.539       0        0
   over_macros           0.0       0.0   0.000      12       12
   elsewhere             0.0       0.0   0.000      17       37

The same report on R24's global route gives the lanes' region 11,915.8 um2
of room at 0.459 and 4 edges, the accumulator's channel 415 edges and 657
tracks, and the northwest part east of the pose store 0.115. In T4 that
part holds 1,453 um2 of the Hessian former (the operand register file) and
555 um2 of the accumulator, as the region budget in ``doc/plan.rst``
plans.

Wire length by driving unit on the routed database, T4 against R24 (um):
Hessian former 158,924 against 159,287, accumulator 125,673 against
133,088, front end 88,167 against 87,760, outbound port 37,432 against
41,466, repair buffers 231,225 against 222,335.

Clock trees and hold buffers of T4 (``make layout-reports``): core tree
328.8/357.8/379.1 ps at SS (within 29.0 ps of the mean) and 203.6/215.1/228.3
ps at FF; lite tree 7.8 ps ahead of the core mean at SS; SRAM lead 48.6 to
83.8 ps at SS. Hold buffers 3,718, 1,250 of them behind the input ports.
The placement estimate of static drop is 2.01% on VDD and 2.86% on VSS
(R24's placement estimate: 1.75% and 2.07%), at the placement's power
estimate of 62.5 mW.

Not run: no sign-off on the trials, no power table; DRC only as the
router's own count (0 violations on every routed trial).

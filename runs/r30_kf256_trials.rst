R30: floorplan trials of feu_kf256 on a scratch netlist
======================================================

The 256-keyframe part takes release 2.1's slot, with the accumulator's four
256x256 macros in a row along the north edge and the pose store and factor
buffer at the two ends of the south leg. Its RTL was not yet written, so the
trials ran on a scratch netlist: release 3.0's synthesized netlist (R28) with
the pose store's and the accumulator's six macros on ``fakeram7_256x256`` and
their address bits 7 and 6 tied low. The netlist is not in the repository.
It has the macros, pins and buses of the part but not the logic that the
256-keyframe RTL adds (960 flops, the loaded and valid selects, the far
group's write stage).

Each trial ran ``make PART=kf256`` with ``LAYOUT_NETLIST`` set to the scratch
netlist, a build folder of its own and ``B/pnr/grt.odb`` as the goal, so make
stopped after global route. Four threads ran pinned to four cores. The flow
is that of d115ce1; trial B took the settings with ``pose_store_end`` west.
The trials were judged at global route in R26's terms: no edge short of real
tracks, overflow by region, the lanes' and accumulator's wire lengths, placed
timing at SS with ideal clocks.

Outline, pins and grid
----------------------

Die 311.040 x 207.360 um with 2.1's notch of 108.864 x 82.080 um from
(202.176, 125.280), L core 53,340.9 um2. The scratch netlist has 9,821.9 um2
of cells, 1,203.7 um2 more after the scan swap and 22,982.4 um2 of macros:
63.8% at the floorplan and 65.3% placed. Every pin stands at its place in
release 1.2's table (``check_pins.py --mode place`` passes on the floorplan
DEF), and the grid gives 29 feed points on VDD and 20 on VSS at 2.1's places
(``make feed-places-check``). The placement estimate of static drop is 1.71%
on VDD and 2.11% on VSS in trial A at 62.8 mW.

.. list-table::
   :header-rows: 1

   * - Macros
     - Trial A x, y (um)
     - Trial B x, y (um)
     - Orientation
   * - ``u_acc_0``, ``u_acc_1``, ``u_acc_2``, ``u_acc_3``
     - 14.256, 70.848, 104.112, 160.704; 120.936
     - as A
     - R180, MX, R180, MX
   * - ``u_factor_0``, ``u_factor_1``
     - 27.216; 49.680, 2.160
     - 217.296; 49.680, 2.160
     - MY
   * - ``u_factor_2``, ``u_factor_3``
     - 85.536; 49.680, 2.160
     - 275.616; 49.680, 2.160
     - R0
   * - ``u_pose_a``, ``u_pose_b``
     - 217.296, 275.616; 2.160
     - 27.216, 85.536; 2.160
     - MY, R0

The row's channels are 23.342 um wide, the row ends 6.062 um short of the
notch side and stands 4.344 um below the notch line. Turned upside down, the
256x256's pins sat half an M4 pitch off the tracks on the 2.16 um row grid,
so the row moved down by 0.024 um.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Placement guides
     - Placed WNS (ps)
     - Overflow at global route
     - Lanes' region
     - Row channels west, east
     - GRT WNS setup, hold (ps)
   * - R24 (2.1)
     - none
     - +24.6
     - 794 tracks on 544 edges
     - 4 edges
     - (2.1's accumulator channel 415)
     - +37.9, +5.9
   * - A0
     - none
     - +13.6
     - 326 tracks on 298 edges, 0 short
     - 5 edges
     - 0, 28 edges
     - +30.0, +3.2
   * - B0
     - none
     - -21.0
     - 287 tracks on 195 edges, 0 short
     - 15 edges
     - 5, 4 edges
     - +23.5, +7.1
   * - A1
     - front end, outbound port
     - -84.4
     - 218 tracks on 198 edges, 0 short
     - 101 edges
     - 0, 28 edges
     - +27.9, +3.5
   * - B1
     - front end, outbound port
     - -91.7
     - 335 tracks on 286 edges, 0 short
     - 89 edges
     - 0, 113 edges
     - +27.3, +2.9
   * - A
     - front end
     - +16.7
     - 182 tracks on 156 edges, 0 short
     - 13 edges
     - 0, 35 edges
     - +24.4, +3.4
   * - B
     - front end
     - -212.9
     - 607 tracks on 497 edges, 0 short
     - 12 edges
     - 0, 175 edges
     - +25.2, +2.5

Unguided (A0, B0), the placer put the front end beside the pose store and
not above it: 1,940 um2 of it in the lanes' region in A0 and 1,489 um2 in
B0, while the Hessian former took the strip above the pose store in A0
(614 um2). In B0 the outbound port followed the drain's read data up into
the row's east channel, 120 um from its pins, and the worst placed path ran
from lane 2's FMA result into an outbound FIFO word (-21.0 ps).

A1 and B1 held the front end in the pose store's channel and the strip
above it, and the outbound port within 25 um of its pins, during both
global placements. The global placement after the scan stitch had at first
undone the guides (2,388 of 3,078 outbound cells left their box), so the
guides now hold in that placement too. With the outbound port at its pins
the drain's 256 bits ran south through the lanes, mostly on vertical
tracks: 101 and 89 edges in the lanes' region. The outbound guide went.

With the front end guided alone, trial A keeps the accumulator together in
the row's east channel and the band under the east pair and the notch (696,
734 and 674 um2 in the channel, the band and the lanes' upper east corner),
and the worst placed path is the front end's own (+16.7 ps). In trial B the
front end fills the band under the west pair, and the accumulator spreads
over both of the row's channels and the lanes' upper west corner (282, 727
and 722 um2). Its loop then crosses the 70 um between the channels and back:
the worst path runs from ``u_acc.write_slice[0]`` in the band through the
forward select, up the east channel, over to one AO32 in the west channel
(200 ps on its wire) and back to ``g_slot[0].old_word[9]`` in the east
channel (-212.9 ps). 175 edges overflow in the east channel and 166 over the
macros. The repairs of the clock tree and global route stages
close both at global route, but B starts 230 ps worse.

Regions of trial A at global route (``make region-reports``, room less the
macros):

.. code-block:: text

   region           room_um2 cells_um2 density   edges overflow
   inbound            2976.1     939.6   0.316       2        2
   west_channel       2364.6     927.0   0.392      30       44
   above_west         2239.4    1102.5   0.492       8        9
   lanes              9291.5    4158.8   0.448      13       14
   under_row          2409.2    1268.9   0.527       9        9
   east_channel       2105.9     711.1   0.338       0        0
   above_east         3384.9    1811.3   0.535       3        3
   csr                1019.3     346.3   0.340       0        0
   acc_channel_west   1960.7     514.1   0.262       0        0
   acc_channel_east   1960.7     919.4   0.469      35       37

Wire length by driving unit at global route (half perimeter, um), against
the same report on R24's global route:

.. list-table::
   :header-rows: 1

   * - Unit
     - R24
     - A
     - B
   * - Hessian former
     - 157,191
     - 173,400
     - 161,448
   * - Accumulator
     - 140,449
     - 181,498
     - 188,459
   * - Front end
     - 84,658
     - 83,961
     - 79,091
   * - Outbound port
     - 35,230
     - 37,031
     - 30,463

The enables that DR-29 reads at placement, worst setup slack with ideal
clocks at SS:

.. list-table::
   :header-rows: 1

   * - Pins
     - Trial A (ps)
     - Trial B (ps)
   * - Accumulator's SRAM clock-gate enables (4)
     - +172.5
     - +211.4
   * - Accumulator's chip enables (4)
     - +196.4
     - +237.1
   * - Accumulator's valid gates (8)
     - +222.2
     - +234.4
   * - Pose store's chip enables (2)
     - +294.4
     - +13.9
   * - Factor buffer's chip enables (4)
     - +145.5
     - +126.5

Trial A is the floorplan taken on (``pose_store_end`` east, the front end
guided). Its lanes' region has 13 edges over the adjusted capacity against
R24's 4, which misses the DR-24 bar, and the accumulator's wire length is
29% over R24's.

Not run or not judged: the 256-keyframe logic, which only the RTL's netlist
brings; detailed routing and sign-off; hold beyond the global route stage's
repair; the far group's write stage and the drain's register stage, which
the RTL adds.

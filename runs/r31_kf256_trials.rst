R31: floorplan trials of feu_kf256
==================================

The 256-keyframe part takes release 2.1's slot, with the accumulator's four
256x256 macros in a row along the north edge and the pose store and factor
buffer at the two ends of the south leg. Its RTL was not yet written, so the
trials ran on a scratch netlist: release 3.0's synthesized netlist (R28) with
the pose store's and the accumulator's six macros on ``fakeram7_256x256`` and
their address bits 7 and 6 tied low. The netlist is not in the repository.
It has the macros, pins and buses of the part but not the logic that the
256-keyframe RTL adds (960 flops, the loaded and valid selects, the far
group's write stage).

The trials were run again on the RTL's netlist once the 256-keyframe RTL was
on main (section Trials on the RTL's netlist below). What follows first is
the scratch run.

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


Trials on the RTL's netlist
---------------------------

With the 256-keyframe RTL merged, ``make PART=kf256 synth`` gives 66,712
cells and 18,015 registers (33,208 um2 with the macros). That netlist carries
what the scratch one lacked: the pose store's write stage
(``u_pose_store.g_write_stage``, 265 flops and gates), the stage on the
loaded check, the drain's record stage (``u_acc.g_record_stage``), the
1,024 slice-valid bits with their decode and the 256 loaded bits. Both
trials ran to global route from commit 75e243d, four threads pinned to four
cores, trial A in ``build/kf256`` and trial B in a build folder of its own
with ``pose_store_end`` set to west. Utilization is 65.5% at the floorplan
and 67.2% placed in both, with the same 49 feed points and 646 pins.

Note that the RTL puts its write stage on the pose store, so in trial B the
stage sits at the near end, beside the inbound strip, and the factor
buffer's writes (256 bits, slot and enables) cross the block to the east
end with no stage at all. Trial B's timing below is therefore that of a
netlist the plan does not intend for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R24 (2.1)
     - Scratch A
     - A
     - B (factor writes unstaged)
   * - Placed WNS at SS, ideal clocks (bar -55.6 ps)
     - +24.6
     - +16.7
     - -48.6
     - -154.4
   * - Overflow at global route, first pass
     - 794 tracks on 544 edges
     - 182 on 156
     - 2,499 on 2,091
     - 452 on 356
   * - After the stage's repairs
     -
     - 345 on 294
     - 2,142 on 2,119
     - 564 on 466
   * - Edges short of real tracks
     - 0
     - 0
     - 0
     - 0
   * - Lanes' region, edges (tracks)
     - 4
     - 13 (14)
     - 30 (31)
     - 47 (49)
   * - GRT WNS setup, hold (ps)
     - +37.9, +5.9
     - +24.4, +3.4
     - +30.6, +3.6
     - +24.5, +4.9
   * - Wire, Hessian former (um)
     - 157,191
     - 173,400
     - 167,460
     - 165,161
   * - Wire, accumulator (um)
     - 140,449
     - 181,498
     - 196,753
     - 197,274
   * - Wire, front end; outbound port (um)
     - 84,658; 35,230
     - 83,961; 37,031
     - 79,867; 26,493
     - 81,478; 18,935

Wire lengths are half perimeters at global route from ``make
region-reports``. Placed timing by class (``make path-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - A worst (ps)
     - A endpoint
     - B worst (ps)
     - B endpoint
   * - accumulator
     - -48.6
     - ``read_pose[5]`` to ``g_slot[0].old_word[12]``
     - -113.1
     - ``write_pose[5]`` to ``g_slot[0].old_word[7]``
   * - fma
     - +34.5
     - lane 1, ``b_issue`` to ``product_align``
     - -154.4
     - lane 2, ``addend_align`` to ``leading_zeros_sum``
   * - other
     - +37.6
     - front end, ``operand_b`` to ``flag``
     - -63.0
     - factor buffer, ``take_slot[5]`` to ``take_slot[6]``
   * - port
     - +75.0
     - ``rst_n`` to ``drain_slice_valid``
     - +51.6
     - ``m_axis_tready`` to ``drain_counter``
   * - SRAM gate; bank gate
     - +228.7; +151.1
     -
     - +124.4; +224.2
     -

In trial A one endpoint fails, by 48.6 ps, inside the 5% bar; in trial B
49 accumulator endpoints, 6 of the FMA and 16 others fail. B's Hessian
former followed the factor buffer east and stretched lane 2 from x 125 to
269 um.

The enables that DR-29 reads at placement (``make enable-paths``, worst
setup slack with ideal clocks at SS):

.. list-table::
   :header-rows: 1

   * - Pins
     - A (ps)
     - B (ps)
   * - Accumulator's SRAM clock-gate enables (4)
     - +228.7
     - +169.0
   * - Accumulator's chip enables (4)
     - +247.8
     - +204.0
   * - Accumulator's valid gates (32)
     - +245.9
     - +224.2
   * - Pose store's clock-gate and chip enables (2)
     - +332.8, +336.9
     - +249.8, +252.3
   * - Factor buffer's clock-gate and chip enables (4)
     - +240.8, +255.5
     - +124.4, +132.3

Every enable keeps more than 120 ps, so the row of DR-27 costs the queue
head's issue rule nothing at placement.

Regions of trial A at global route (room less the macros):

.. code-block:: text

   region           room_um2 cells_um2 density   edges overflow
   inbound            2976.1    1267.0   0.426       2        2
   west_channel       2364.6     999.5   0.423     409      572
   above_west         2239.4     996.7   0.445     398      490
   lanes              9291.5    4734.5   0.510      30       31
   under_row          2409.2    1315.3   0.546      28       31
   east_channel       2105.9     715.2   0.340       0        0
   above_east         3384.9    1758.0   0.519       0        0
   csr                1019.3     359.6   0.353       0        0
   acc_channel_west   1960.7     885.7   0.452      12       15
   acc_channel_east   1960.7     763.3   0.389      12       13
   row_east            510.8      62.3   0.122       0        0
   over_macros           0.0       0.0   0.000     785      793
   elsewhere             0.0      14.9   0.000     222      552

and of trial B:

.. code-block:: text

   region           room_um2 cells_um2 density   edges overflow
   inbound            2976.1     877.0   0.295       0        0
   west_channel       2105.9     780.5   0.371       1        1
   above_west         3184.4    1834.8   0.576      15       16
   lanes              9291.5    5179.8   0.557      47       49
   under_row          2409.2    1271.8   0.528       0        0
   east_channel       2364.6     499.3   0.211       8        8
   above_east         2439.8     942.7   0.386       2        2
   csr                1019.3     167.7   0.165       0        0
   acc_channel_west   1960.7     991.0   0.505       0        0
   acc_channel_east   1960.7     963.8   0.492     175      209
   row_east            510.8      18.0   0.035       0        0
   over_macros           0.0       0.0   0.000      53       59
   elsewhere             0.0       8.5   0.000      34      108

Where trial A's overflow comes from
-----------------------------------

``make region-crossings REGION=...`` lists the nets on a region's
overflowed edges and classes each by the unit that drives it and the units
it reaches, looking through buffers. A net counts once for each of those
edges it uses.

Trial A's overflow is almost all horizontal and sits in two columns, one
over the accumulator's row (x 70 to 140 um) and one down the factor
buffer's channel and the strip above it (x 50 to 90 um). Over the row, 90%
of the edge uses are the accumulator's own nets: its loop split between the
row's two channels, the old-slice stages and the captured slice in the west
channel (x 56 to 68 um) and the forward select, queue entries and adders in
the east channel (x 145 to 155 um). Its 256-bit words then cross between
the channels over ``u_acc_1`` and ``u_acc_2``, where only M6 runs east-west,
and so do the four macros' read data, which feed two 4:1 selects each (the
loop's and the drain's):

.. code-block:: text

   region_crossings: over the row's middle, 732 congested edges, 1070 tracks over, 883 nets
   region_crossings: 5733 edge uses  188 nets  u_acc -> u_acc
   region_crossings: 1707 edge uses  129 nets  u_acc.u_acc_1 -> u_acc
   region_crossings: 1475 edge uses  127 nets  u_acc.u_acc_0 -> u_acc
   region_crossings:  920 edge uses   74 nets  u_acc.u_acc_2 -> u_acc
   region_crossings:  625 edge uses   67 nets  u_acc.u_acc_3 -> u_acc

In the scratch run the loop stayed in the east channel, and trial B of the
RTL's netlist keeps it there too. Down the west side, the operand register
file straddles the factor buffer's east column (698 um2 of the Hessian
former in the channel, 675 um2 in the inbound strip), and its own nets cross
the column; the information words, the factor descriptor and the inbound
writes to both groups share the channel:

.. code-block:: text

   region_crossings: west_channel, 409 congested edges, 572 tracks over, 2151 nets
   region_crossings: 1981 edge uses  800 nets  u_hessian.u_orf -> u_hessian.u_orf
   region_crossings:  846 edge uses  197 nets  u_factor_buf.u_factor_2 -> u_hessian.u_orf
   region_crossings:  722 edge uses  189 nets  u_factor_buf.u_factor_0 -> u_front
   region_crossings:  482 edge uses  136 nets  u_axis_in -> u_factor_buf..., u_pose_store.g_write_stage

The lanes' region
-----------------

Every one of trial A's 30 edges in the lanes' region is over by one or two
tracks, scattered at x 121 to 200 um. Of the 394 edge uses on them, 41% are
the operand register file's own nets and 14% clock nets. The flows that cross
the region come after that:

.. list-table::
   :header-rows: 1

   * - Flow
     - Nets
     - Edge uses
   * - Operand register file, internal
     - 132
     - 162
   * - Clock
     - 45
     - 54
   * - Factor descriptor to the front end (west to east)
     - 28
     - 33
   * - Pose write, stage to the macros and port to the stage (west to east)
     - 30
     - 33
   * - Outbound port, internal and to its pins
     - 18
     - 19
   * - Lanes to the accumulator (updates north)
     - 9
     - 12
   * - Information words to the register file
     - 0
     - 0
   * - Drain's record stage to the outbound port
     - 3
     - 3

The information words never reach the lanes' edges, because the register
file sits beside the factor buffer. The drain's record stage sits in the
row's channels and the outbound port at the top of the lanes (y 79 to 104
um), so the drain's data crosses the band, not the lanes. The cause is
therefore the register file: it spreads from the inbound strip over the
factor buffer's east column into the lanes (x 23 to 171 um) at 0.51, and
its wide selects leave single-track hot spots, made worse where the
factor descriptor and the pose write cross the lanes from west to east.
In trial B the same two kinds make up the lanes' edges: 26% of 573 edge uses
are the register file's, with the factor buffer's unstaged writes (79 edge uses) and the descriptor
(64) going the other way.

Three attempts, one change each, were run on trial A to global route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placed WNS (ps)
     - Overflow, first pass
     - Lanes' region
   * - A1
     - Hessian former held to the lanes and the strip above the west group
     - not read (-524.1 at global route before its repair)
     - 3,208 on 2,689
     - 2 edges
   * - A2
     - every unit held to its planned region (Hessian former as A1,
       accumulator in the row's channels, the room east of it and the band)
     - -493.2
     - global route failed (GRT-0116)
     - not reached
   * - A3
     - accumulator's old-slice and captured stages held beside its forward
       select (east channel and the band)
     - -9.7
     - 9,827 on 7,984
     - 10 edges (30 tracks)

A1 cleared the lanes (2 edges) but pushed 1,084 um2 of the accumulator into
the inbound strip and the outbound port up into the row's east channel.
A2's boxes left the outbound port no room near its pins, and it went 90 um
west. A3 kept the loop together, but the rest of the accumulator went west
over the factor buffer. In every attempt the unit that was not held filled
the room that the held one left, and the global placer's fences spread the
held unit over its boxes, so none is kept. The lanes' region stays open at
trial A's 30 edges against R24's 4. The next candidates are changes the
placer cannot make: one read select shared by the loop and the drain, so
each macro's read data goes to one place, and a factor buffer whose east
column faces the lanes.

Choice
------

Trial A stays the committed default (``pose_store_end`` east, the front end
guided to the pose store). It is the only trial whose placed timing is
within the bar and whose write stage is where the RTL puts it. Its global
route misses DR-24 in total (2,499 tracks on 2,091 edges against 794 on 544)
and in the lanes' region (30 edges against 4), with no edge short of real
tracks. Trial B routes with less overflow (452 on 356) but misses placed
timing by 154 ps and needs a write stage on the factor buffer, which the RTL
does not have. The first routed layout of trial A is R32.

Routing trial A in R32 found the lever that the attempts above missed: the
keep-out of the factor buffer's channel. At 20% instead of 30% the operand
register file no longer straddles the buffer's east column, and the first
global route comes to 655 tracks on 508 edges, inside R24's figure. The
lanes' region stays at 37 edges.

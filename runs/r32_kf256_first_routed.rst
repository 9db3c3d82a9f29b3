R32: first routed layout of feu_kf256
=====================================

Trial A of R31 (pose store at the east end, front end guided to the strip
above it) was taken through detailed routing, the routing ECO and the final
stage with ``make PART=kf256 gds``, four threads pinned to four cores. Two
passes ran first. Pass A is the flow of a788ca5, where the spare groups
first fit in the AXI4-Lite strip. Pass B, at 6266ff1, holds the macro
channels' keep-outs at 20% instead of 30% and aims the lite tree 12 ps
below the core mean instead of 24 ps. Passes C to F, further below, mend
the clock trees, and pass F is the committed layout. From the netlist to
GDS a pass takes about six minutes (350 s in the layout stages, of which
117 s in the clock tree and 33 s in detailed routing).

.. figure:: ../doc/figures/feu_kf256_routed.png

   Routed feu_kf256, run R32 pass B (6266ff1): the accumulator's row along
   the north edge, the factor buffer at the west end of the south leg and
   the pose store at the east end, the outbound pins at the bottom.

Figures
-------

Timing of the passes is the final stage's own, with the sign-off's timing
check of pass B in the last rows. Tree figures come from ``make
layout-reports``, hold buffers from the hold buffer report, overflow from
the global route stage's log and ``make region-reports``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R24 (2.1)
     - R28 (3.0)
     - Pass A
     - Pass B
   * - Cells after synthesis; routed
     - 61,660; 73,536
     - 61,660; 72,435
     - 66,712; 83,429
     - 66,712; 81,823
   * - Utilization of the L core (with the spares, routed)
     - 51.2, 52.6%
     - 67.3, 68.9%
     - 67.2, 69.0%
     - 67.1, 69.0%
   * - Setup, hold at the end of the flow (ps)
     - +46.0, +5.9
     - +28.9, +4.9
     - +21.4, +6.9
     - +33.9, +1.7
   * - Overflow at global route, first pass
     - 794 tracks on 544 edges
     - 208 on 174
     - 2,373 on 2,006
     - 655 on 508
   * - After the stage's repairs
     -
     -
     - 2,096 on 2,075
     - 489 on 476
   * - Lanes' region; accumulator's busiest channel (edges)
     - 4; 415
     - 8; 115
     - 34; 22 (west)
     - 37; 146 (west)
   * - Hold buffers
     - 2,902
     - 1,822
     - 3,647
     - 3,065
   * - On scan links; behind the inbound ports (shared); into SRAM inputs;
       between registers
     - 67; 1,115; 0; 1,720
     - 49; 1,053 (597); 42; 678
     - 135; 1,140 (598); 181; 2,191
     - 79; 1,082 (304); 184; 1,720
   * - Core tree at SS, earliest, mean, latest (ps)
     - 312.3, 336.7, 364.8
     - 334.9, 353.0, 368.5
     - 374.5, 394.2, 442.5
     - 359.5, 398.8, 439.7
   * - Core tree at FF (ps)
     - 189.2, 203.5, 223.1
     - 196.0, 205.9, 215.6
     - 224.7, 236.9, 273.2
     - 218.8, 232.3, 267.4
   * - Lite mean against the core mean, SS and FF (ps)
     - +6.6, -8.3
     - -5.2, -8.6
     - -14.2, -22.9
     - +11.4, +0.1
   * - SRAM lead at SS (ps)
     - 18.8 to 99.9
     - 46.5 to 72.4
     - 25.4 to 66.8
     - 17.5 to 74.5
   * - Router violations after detailed routing; sign-off drc
     - not recorded; 0 judged
     - not recorded; 0 judged
     - 4; not run
     - 4; not run
   * - Spare groups; registers beyond the 60 um reach
     - 65; 0
     - 49; 0
     - 77; 77
     - 77; 75
   * - Routed wire: Hessian former, accumulator, front end, outbound port (um)
     - 159,287; 133,088; 87,760; 41,466
     - 157,729; 128,945; 88,795; 37,389
     - 175,485; 178,400; 81,381; 26,975
     - 172,118; 176,971; 85,051; 24,194
   * - Sign-off timing, setup at SS, TT, FF, func (ps)
     - +57.4, +150.2, +167.3
     - +40.4, +157.6, +173.9
     - not read
     - +45.5, +152.4, +168.8
   * - Sign-off timing, hold at SS, TT, FF (ps)
     - +30.0, +18.2, +9.6
     - +28.0, +15.7, +10.7
     - not read
     - +29.7, +13.0, +5.4

Power was not measured (see Partial sign-off). The placement's estimate is
67.4 mW with 42.4 mW in cells, and its estimate of static drop 1.93% on VDD
and 2.35% on VSS. R28's placement estimate was of the same kind.

Changes between the passes
--------------------------

Pass A's floorplan check found the factor buffer's channel 46% full, over
its limit for a kept-out channel. At 30% the keep-out had let 698 um2 of
the operand register file into that channel, so the file straddled the
factor buffer's east column, as R31 found for trial A. Its gated banks were
then split across the column, and their leaves were the core tree's latest
registers, up to 48 ps after the mean (for example the bank of
``u_hessian.u_orf.g_result_word[106]``, whose 32 flops spread from x 43 to
143 um). At 20% the file keeps to the lanes' side (578 um2 left in the
channel), and the first global route fell from 2,373 tracks on 2,006 edges
to 655 on 508, inside R24's 794 on 544. Setup at the end of the flow rose
from +21.4 to +33.9 ps and the hold buffers fell by 582.

The lite tree's aim assumes how far the core mean moves between the tree
stage and the routed database. In the compact part that was 28 ps; here
pass A moved 16 ps and left the lite mean 14.2 ps behind at SS. With the
aim at 12 ps, pass B moved differently again and left it 11.4 ps ahead.

Partial sign-off
----------------

``signoff run signoff/feu_kf256.toml --only timing,layout -j 8 --out
build/kf256/signoff/layout_try`` on pass B (DEF sha256 ``b6fef605...``) ran
for 20 minutes:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 48 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  macros       11 of 11 items passed, 103 s
   PASS  electrical   13 of 13 items passed, 426 s
   PASS  parasitics   3 of 3 items passed, 426 s
   PASS  slack        36 of 36 items passed, 430 s
   PASS  corners      11 of 11 items passed, 430 s
   ERROR power        0 of 1 items passed, 530 s
   ERROR ir           0 of 1 items passed, 530 s
   PASS  routing      6 of 6 items passed, 762 s
   PASS  exceptions   3 of 3 items passed, 1220 s
   PASS  constrained  19 of 19 items passed, 1222 s
   PASS  clocks       16 of 16 items passed, 1222 s
   PASS  sdc          21 of 21 items passed, 1222 s
   SIGNOFF FAIL feu_kf256 (not signed off): 12 passed; failed: power, ir

Power and ir did not run. Both start from the workload run on the final
netlist, and ``design_kf256.json`` still names the 64-keyframe bench
(``feu_tb``), which stops at cycle 20 because CAPABILITY reads 256
keyframes' value (``02400003``). The layout cannot fix that: the part
needs its own bench in the design description. Pass A's run had reached
the same results for the checks that had finished when it was read.

``make PART=kf256 own-checks`` on pass B:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Feed points (49 at 2.1's places), power sources
     - pass
   * - Pins in place mode against 1.2, and its negatives
     - pass
   * - GDS layers
     - pass
   * - Reset-to-ready gates, and the probe
     - pass
   * - Scan shift and four-state reset on the routed netlist, and their
       negatives
     - pass (8 chains, 2,508 shift cycles; 792 output checks)
   * - Floorplan and chains of the routed layout
     - fail: the factor buffer's two channel halves are 35% and 32% full
       against 30%
   * - Spares
     - fail: 75 registers beyond 60 um of a kind, worst 64.9 um
   * - Spares with a group taken away
     - fail, because the routed layout fails already

The floorplan check's limit follows the keep-out (10 points over it), and
the channel holds the factor buffer's own logic and the 184 hold buffers
into the SRAM inputs. Pass A was 16 points over its 30% keep-out, pass B
15 over its 20%, so a lower keep-out alone will not meet the limit.

The 75 registers beyond the spares' reach belong to the front end's
register file and stand at the east end of the pose store's channel,
against ``u_pose_b``'s pins (x 272 to 273 um). East of ``u_pose_b`` is the
core's edge, groups may not stand in the channel, and the nearest room
west of ``u_pose_a`` is 58 um away, so no group can serve them there.

The compact part
----------------

The floorplan and guide changes of this run touch only the row plan, so
``make PART=compact gds`` at e11ef75 still rebuilds R28's routed DEF
(``6eff7e7b...``) and GDS (``0eef93c6...``) byte for byte.

Open
----

- Lanes' region: 37 edges over the adjusted capacity against R24's 4 (R31).
- Core tree: 40.9 ps after the mean and 39.3 ps before it at SS, 35.1 ps
  after at FF, against 30 ps. The late leaves are gated banks spread over
  30 to 100 um. Lite mean 11.4 ps ahead at SS against 10 ps, and the aim
  does not predict the routed offset within a few ps.
- SRAM lead: 17.5 to 74.5 ps at SS against about 45 ps. The accumulator's
  and factor buffer's macros lead by 17 to 30 ps, the pose store's by about
  60 ps.
- Hold at FF is +1.7 ps in the flow, on the CSR's counter copies (clock
  skew, capture late), and +5.4 ps at sign-off, against R28's +10.7 ps.
- Four router violations remain after the last round of detailed routing.
  The sign-off's drc check was not run.
- The two own-check failures above, and power and ir, which wait for the
  part's bench.

Pass C: the SRAM buffers stand at the tree
------------------------------------------

Pass C (29f0ba1) changes only the tree stage. Estimated on pass B's placed
design, the tree builder's own tree was balanced: every core register
arrived between 412.4 and 430.8 ps at SS. The spread came in with the SRAM
clock buffers. Each stood beside its SRAM and joined a tree net two to four
levels above the leaves, so the wire from that net to the SRAM hung on the
tree net itself. ``clknet_3_0_0_clk``, the trunk of 2,217 registers, went
from 2.3 to 27.8 fF with ``ram_clkbuf_2`` 110 um away, and every register
below it came 27 ps later:

.. code-block:: text

   NET clknet_3_0_0_clk driver clkbuf_3_0_0_clk at 41.796 98.55 loads 3
      ram_clkbuf_2 at 133.164 118.53
      ram_clkbuf_7 at 81.594 48.87
       Total capacitance: 26.8-27.8

The later steps made up for it bank by bank. Pass B collapsed 51 gates and
trimmed 32 leaves, and 15 leaves of one to three control registers
(``u_factor_buf`` slot pointers, ``u_axis_in`` and ``u_acc`` queue state,
spread from x 35 to 133 um under one buffer) climbed onto a single BUFx8
net, where each climb slowed the ones before it. Routed, these were the
latest registers (``u_acc.queue_tail[0]`` +40.8 ps) and, where a leaf
climbed two levels, the earliest (``u_factor_buf.take_slot[4]`` -39.3 ps).

Each SRAM buffer now stands beside the driver of the net it joins
(``ram_clock_tap``), so that net gains one pin and the long wire runs on the
buffer's own net to the SRAM's gate. The buffer then takes the size of
``ram_clock_buffer_sizes`` that lands the SRAM nearest its aim. Estimated,
the tree then spans 413.0 to 440.1 ps, 8 gates collapse and 3 leaves are
trimmed. A leaf climb that lands more than 20 ps before the mean is undone
(``leaf_climb_limit``); no leaf climbed. The lite tree aims 24 ps under the
core mean, pass B's routed shift. Routed, the latest registers of pass C
are the drain's record stage in the accumulator's west channel near the
north edge (``u_acc.g_record_stage.g_word[1]``, +28.1 ps at SS), behind
one gate, and two banks of the operand register file whose leaves stand
45 um from their gate (+23.7 ps).

Of the earlier uncommitted attempt, the climb limit was kept and reworded.
Sizing the driver that the climbed leaves landed on was dropped, since the
climbs went away with their cause. So was the 24 ps shift of the SRAM aim:
it assumed that the SRAM pins keep their estimate once routed, and in pass B
only two of the ten did, while the others moved 18 to 35 ps with the core
mean's 26 ps.

Pass D: main's placement
------------------------

Pass D is pass C merged with main at ebf7af1 (a217559), whose placement
guides the operand register file and the pose store's write stage into the
lanes' box and lets spare groups stand in the pose store's channel. Nothing
in the tree stage changed. The tree and the leads come out tighter still,
and the register file's guide took the hold buffers between registers from
1,466 to 878: in pass C 845 of the 1,146 whose paths we traced ran from the
register file to itself, between registers whose routed clocks were 0.5 ps
apart (median, FF). The figures of pass D are the flow's and the layout
reports'; it had no sign-off run.

Pass E: routed trim and the row's gap
-------------------------------------

Two changes (f5c4c34 and 7c4e5eb), both switched by settings of this part
only.

The tree stage balances on estimated wires, and between passes the routed
core mean moved 16 to 26 ps from that estimate (pass E: 18 ps), the lite
mean 2 to 4 ps and the SRAM pins by 2 to 47 ps. The routing ECO stage now
trims both on the extracted wires (``routed_tree_trim``). The lite tree's
balance buffers and each SRAM's buffer and gate may change threshold
voltage, which keeps their footprint, pins and routes. A choice that takes
the worst setup or hold slack under 5 ps, or under its value before where
that is lower, is not kept, and a lead under the aim counts double. On
pass E the trim moved eight SRAMs (``u_pose_store.u_pose_b`` from 66.4 to
45.5 ps with a BUFx12f_SL and an ICGx3_R) and left the lite tree at -8.0 ps,
since no closer choice kept the slacks.

The router's four violations were spacing faults between the obstructions
of ``u_acc_1`` and ``u_acc_2``, which stood back to back 14 nm apart after
snapping to the 0.432 um grid:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_acc.u_acc_1.u_ram inst:u_acc.u_acc_2.u_ram
       bbox = (104.0980, 120.9360) - (104.1120, 204.9360) on Layer M1

The east pair now starts at least ``row_pair_gap`` (0.1 um) after the west
pair, which puts it one grid step east (gap 0.446 um, 5.6 um left at the
row's east end). Detailed routing then ends with no violation. The shift
also changed the global placement, and the first global route overflowed
2,288 tracks on 1,977 edges against pass D's 511 on 422, most of it over the
factor buffer's and accumulator's macros and along the south edge (x 50 to
150 um). Detailed routing closed anyway, but the spare check failed:

.. code-block:: text

   FAIL  control reach: 2 of 703 control registers outside the channels beyond 25.0 um
         of a kind, worst 33.534 um (tielo, u_front.s0_header[22]$_DFF_P_ to spare_g008_tielo)

These are the front end's header registers that main's placement had just
brought within reach (R33), so the gap was taken out again (38f6c1c). Pass
E's sign-off run was stopped once that was clear.

Pass F: routed trim on pass D's placement
-----------------------------------------

Pass F (38f6c1c) is pass E without the gap, so its layout is pass D's up to the
routing ECO, with the routed trim on top. The trim moved eight SRAMs, the
pose store's two from 70.1 and 68.5 ps to 44.2 and 47.2 ps (a slower ICGx3
each), and left the lite tree at -5.7 ps, where its one closer choice took
the worst hold slack from 3.2 to 2.8 ps. The four spacing faults between
``u_acc_1`` and ``u_acc_2`` stay. Pass F is the committed layout.

Figures of passes C to F
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass B
     - Pass C
     - Pass D
     - Pass E
     - Pass F
   * - Cells routed
     - 81,823
     - 81,374
     - 78,970
     - 79,568
     - 78,971
   * - Setup, hold at the end of the flow (ps)
     - +33.9, +1.7
     - +26.9, +2.3
     - +26.6, +3.2
     - +30.3, +2.9
     - +26.6, +3.2
   * - Core tree at SS, earliest, mean, latest (ps)
     - 359.5, 398.8, 439.7
     - 379.8, 397.6, 425.7
     - 372.7, 392.1, 409.2
     - 363.4, 389.1, 406.4
     - 372.7, 392.1, 409.2
   * - Before and after the mean at SS (ps)
     - -39.3, +40.9
     - -17.8, +28.1
     - -19.4, +17.1
     - -25.7, +17.3
     - -19.4, +17.1
   * - Core tree at FF (ps)
     - 218.8, 232.3, 267.4
     - 221.5, 231.9, 255.6
     - 219.9, 230.6, 243.9
     - 215.4, 226.5, 238.5
     - 219.9, 230.6, 243.9
   * - Before and after the mean at FF (ps)
     - -13.5, +35.1
     - -10.4, +23.7
     - -10.7, +13.3
     - -11.1, +12.0
     - -10.7, +13.3
   * - Lite mean against the core mean, SS and FF (ps)
     - +11.4, +0.1
     - -1.7, -4.3
     - -5.7, -11.8
     - -8.0, -7.8
     - -5.7, -11.8
   * - SRAM lead at SS (ps)
     - 17.5 to 74.5
     - 42.3 to 61.2
     - 43.1 to 70.1
     - 41.4 to 53.6
     - 42.6 to 50.1
   * - Hold buffers
     - 3,065
     - 2,597
     - 1,995
     - 2,034
     - 1,996
   * - On scan links; behind the inbound ports (shared); into SRAM inputs;
       between registers
     - 79; 1,082 (304); 184; 1,720
     - 76; 1,041 (298); 14; 1,466
     - 46; 1,064 (458); 7; 878
     - 72; 1,131 (538); 3; 828
     - 46; 1,065 (460); 7; 878
   * - Overflow at global route, first pass; after the repairs
     - 655 on 508; 489 on 476
     - 488 on 393; 505 on 415
     - 511 on 422; 476 on 422
     - 2,288 on 1,977; 2,267 on 2,232
     - 511 on 422; 476 on 422
   * - Router violations after the routing ECO
     - 4
     - 4
     - 4
     - 0
     - 4
   * - Sign-off timing, setup at SS, TT, FF (ps)
     - +45.5, +152.4, +168.8
     - +35.9, +151.7, +168.2
     - not run
     - stopped
     - +32.8, +151.4, +168.1
   * - Sign-off timing, hold at SS, TT, FF (ps)
     - +29.7, +13.0, +5.4
     - +29.4, +16.3, +6.7
     - not run
     - stopped
     - +29.8, +16.8, +10.4

Checks of pass F
----------------

From the committed code (38f6c1c) the flow rebuilt pass F's DEF byte for
byte (sha256 ``118468a7...``). ``make PART=kf256 own-checks`` passed in
full:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Feed points, power sources, GDS layers, final cells
     - pass
   * - Floorplan and chains of the routed layout
     - pass
   * - Spares
     - pass: worst reach 55.4 um, worst control reach 24.1 um
   * - Spares with a group taken away, and the moved-pin negative
     - fail, as they must
   * - Reset-to-ready gates, and the probe
     - pass, and the probe fails as it must
   * - Pins in place mode against 1.2, and its negatives
     - pass
   * - Scan shift and four-state reset on the routed netlist, and their
       negatives
     - pass (8 chains, 2,508 shift cycles; 792 output checks)

``signoff run signoff/feu_kf256.toml --only timing,layout,decks -j 8 --out
build/kf256/signoff/try_3`` on pass F:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 46 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  macros       11 of 11 items passed, 94 s
   PASS  lvs          7 of 7 items passed, 307 s
   PASS  electrical   13 of 13 items passed, 436 s
   PASS  parasitics   3 of 3 items passed, 438 s
   PASS  corners      11 of 11 items passed, 441 s
   PASS  slack        36 of 36 items passed, 441 s
   PASS  power        4 of 4 items passed, 1011 s
   PASS  ir           2 of 2 items passed, 1258 s
   PASS  exceptions   3 of 3 items passed, 1369 s
   PASS  constrained  19 of 19 items passed, 1372 s
   PASS  clocks       16 of 16 items passed, 1372 s
   PASS  sdc          21 of 21 items passed, 1373 s
   PASS  routing      6 of 6 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 1497 s
           note: 244125 markers lie in 14 rules that stock blocks break too, and are not judged
   figures: cell_area_um2=13285 wire_length_um=1.0423e+06 power_mw=46.009
            setup_slack_ns=0.032826 hold_slack_ns=0.009173

Hold at FF is +10.4 ps in func mode (pass B +5.4, R28 +10.7), from
``scan_in[0]`` into the first flop of its chain, and +9.2 ps in shift mode,
from ``scan_en`` to an SE pin in the accumulator. The CSR's counter copies,
pass B's worst hold paths, now have margin, since the lite clock comes
11.8 ps before the core mean at FF. Setup at SS fell from +45.5 to +32.8 ps, on the accumulator's
adder window (``u_acc.g_slot[0].u_add``). Pass C, which has pass B's
placement and the new tree, was at +35.9 ps, so most of the loss comes
with the tree; which paths gained from pass B's tree was not traced.

Pass C's sign-off run (``try_1``) passed every timing and layout check. Its
decks were cut short when the build disk filled, and pass E's run was
stopped, as said above.

The drc check judged no marker on its 135 windows, so the four spacing
faults that the router counts between the accumulator's macros do not reach
the GDS. Power and ir, which could not run on pass B, ran and passed.

``make PART=compact gds`` after these changes still gives R28's routed DEF
(``6eff7e7b...``) and GDS (``0eef93c6...``). The compact part sets none of
the new settings, and its tree stage rebuilt the same database.

Still open
----------

- The four router violations between ``u_acc_1`` and ``u_acc_2``. They lie
  between the two macros' obstructions, which have no layout in the GDS.
  The one fix tried (pass E) cleared them but moved the global placement
  enough to fail the spare check.
- Hold buffers: 1,996 against R28's 1,822, of which 878 between registers
  against 678. They do not answer to the routed tree: in pass C the pairs
  behind these buffers had routed clocks 0.5 ps apart in the median and
  4.2 ps at the 90th percentile at FF. The global route's parasitics put
  the same pairs 2.4 ps further apart in the median and 12.2 ps at the 90th
  percentile, and the hold repair at global route added about 1,000
  buffers on that estimate (pass F: 989 of 1,050 at that stage). Its clock
  estimate is what would need to change.
- The routed core mean still moves by a varying amount (16 to 26 ps) from
  the tree stage's estimate. The lite tree lands within 10 ps, and the
  routed trim can move it only in steps of a few ps and only where the hold
  slack allows.

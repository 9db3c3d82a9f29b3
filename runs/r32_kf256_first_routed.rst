R32: first routed layout of feu_kf256
=====================================

Trial A of R31 (pose store at the east end, front end guided to the strip
above it) was taken through detailed routing, the routing ECO and the final
stage with ``make PART=kf256 gds``, four threads pinned to four cores. Two
passes ran. Pass A is the flow of a788ca5, where the spare groups first fit
in the AXI4-Lite strip. Pass B, at 6266ff1, holds the macro channels'
keep-outs at 20% instead of 30% and aims the lite tree 12 ps below the core
mean instead of 24 ps. Pass B is the committed layout. From the netlist to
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

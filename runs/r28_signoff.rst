R28: make signoff of release 3.0
================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 2e9ffd2, with an
empty build folder and an empty HOME, ended with exit 0 after 45.6 minutes:
SIGNOFF PASS for ``feu_compact`` (28 checks passed; frozen, antenna,
rebuilt, levels, faults and record not applicable), the die and power goals
included, with every own check passing. ``runs/signoff.csv`` holds its
figures. The layout is that of pass B in R27.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2205 s
   PASS  drc          3 of 3 items passed, 1991 s
   figures: synth_cells=61660 die_area_um2=49381 cell_area_um2=12151 wire_length_um=7.8221e+05 power_mw=44.489
            setup_slack_ns=0.040446 hold_slack_ns=0.010667 factor_lane_cycles=1278
   SIGNOFF PASS feu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock, hold buffer, path, region and power figures come from ``make
layout-reports``, ``make port-hold``, ``make region-reports`` and ``make
power-table`` in the same clone on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - R24 (2.1)
     - R28 (3.0)
   * - Die, L core
     - 311.04 x 207.36 um (64,497 um2), 53,340.9 um2
     - 272.16 x 181.44 um (49,381 um2), 40,460.1 um2
   * - Utilization of the L core (floorplan, spares, routed)
     - 49.8, 51.2, 52.6%
     - 65.7, 67.3, 68.9%
   * - Overflow at global route (lanes' region, accumulator's channel)
     - 794 tracks on 544 edges (4, 415)
     - 208 tracks on 174 edges (8, 115)
   * - Power at TT on the workload
     - 44.77 mW
     - 44.49 mW
   * - Without the SRAMs' internal power
     - 44.43 mW
     - 44.15 mW
   * - SRAM internal; leakage and pins; configured
     - 0.34; 1.30; 25.00 mW
     - 0.34; 1.30; 25.00 mW
   * - Registers; clock network; logic
     - 6.83; 4.35; 6.94 mW
     - 6.83; 3.93; 7.09 mW
   * - Static drop, worse rail
     - 1.07% (7.5 mV), 49 feed points
     - 1.32% (9.2 mV, VSS, at ``u_acc_3``), 38 feed points; VDD 1.16%
   * - Setup at SS, TT and FF, func
     - +57.4, +150.2, +167.3 ps
     - +40.4, +157.6, +173.9 ps
   * - Setup at SS, TT and FF, shift
     - +4.53 ns at SS
     - +4.50, +4.66, +4.75 ns
   * - Hold at SS, TT and FF (func and shift alike)
     - +30.0, +18.2, +9.6 ps
     - +28.0, +15.7, +10.7 ps
   * - Cells after synthesis; routed
     - 61,660; 73,536
     - 61,660; 72,435
   * - SLVT share
     - 6.6%
     - 5.1%
   * - Hold buffers (scan links; inbound ports; SRAM outputs; SRAM inputs; between registers)
     - 2,902 (67; 1,115; 0; 0; 1,720)
     - 1,822 (49; 1,053, 597 of them shared; 0; 42; 678)
   * - Hold buffers on ``s_axis_tdata``'s paths through the skid select
     - 1,703 (6.7 a bit)
     - 951 (3.7 a bit)
   * - Spares, reach (all, control)
     - 65 groups, 1.92%; 53.4, 21.7 um
     - 49 groups, 1.40%; 55.3, 20.5 um
   * - Core tree at SS (earliest, mean, latest)
     - 312.3, 336.7, 364.8 ps
     - 334.9, 353.0, 368.5 ps
   * - Core tree at FF
     - 189.2, 203.5, 223.1 ps
     - 196.0, 205.9, 215.6 ps
   * - Lite mean against the core mean, SS and FF
     - +6.6, -8.3 ps
     - -5.2, -8.6 ps
   * - SRAM lead at SS (FF)
     - 18.8 to 99.9 ps
     - 46.5 to 72.4 ps (21.3 to 42.9 ps)
   * - Chains
     - 2,064 flops each
     - 2,064 flops each, one lockup latch
   * - Factor cycles, lanes
     - 426, 3
     - 426, 3
   * - Wire length
     - 784,682 um
     - 782,209 um
   * - Coverage; mutants
     - 99.9%, 99.4%; 29 of 30, 18 of 20
     - 99.9%, 99.4%; 29 of 30, 18 of 20

Global route by region (``make region-reports``, room less the macros):

.. code-block:: text

   region           room_um2 cells_um2 density   edges overflow
   inbound            2597.8    1352.6   0.521       0        0
   factor_channel     2364.6     855.5   0.362      15       16
   above_factor        857.1     353.5   0.412       0        0
   lanes              6182.4    3491.8   0.565       8        8
   acc_channel        2364.6    1097.8   0.464     115      142
   above_acc           857.2     317.6   0.371       0        0
   northwest_west     5452.8    2641.3   0.484       2        2
   northwest_east     4125.4    2197.6   0.533       1        1
   over_macros           0.0       0.0   0.000       8        8
   elsewhere             0.0       0.0   0.000      18       31

The macros stand where R26 gives them for T4 (the floorplan is unchanged),
with channels of 25 um and the factor buffer's and pose store's channels
held to 30% density. Routed wire by driving unit: Hessian former 157,729
um (R24: 159,287), accumulator 128,945 (133,088), front end 88,795 (87,760),
outbound port 37,389 (41,466).

Power by unit and kind (mW, ``make power-table``):

.. code-block:: text

   unit            SRAM int  SRAM leak+pins  SRAM macro_mw  registers  clock  logic   total
   u_acc              0.276           0.527         10.000      0.287  0.048  0.252  11.389
   u_factor_buf       0.039           0.516         10.000      0.028  0.002  0.000  10.585
   u_pose_store       0.025           0.258          5.000      0.000  0.001  0.000   5.285
   u_hessian          0.000           0.000          0.000      4.883  0.067  2.673   7.624
   u_front            0.000           0.000          0.000      1.535  0.025  1.756   3.316
   u_axis_out, u_axis_in, u_csr, top                          0.094  0.016  0.124   0.235
   added by the layout                                        0.000  3.769  2.286   6.055
   total              0.341           1.301         25.000      6.828  3.928  7.091  44.489

The clock network lost 0.42 mW against R24 with the shorter tree and
fewer hold buffers; the logic gained 0.15 mW.

Worst paths
-----------

.. code-block:: text

   mode  check corner #  slack_ps  cause                       path
   func  setup slow   1      28.9  logic depth, 25 cells       u_hessian.g_lane[1].u_fma.b_issue[3] -> product_align[42]
   func  setup slow   2      29.7  logic depth, 25 cells       u_hessian.g_lane[1].u_fma.b_issue[3] -> product_align[41]
   func  setup slow   3      32.8  logic depth, 29 cells       u_hessian.g_lane[1].u_fma.b_issue[3] -> product_align[35]
   func  hold  fast   1       4.9  port budget                 lite_rst_n -> s_axil_awready
   func  hold  fast   2       4.9  port budget                 rst_n -> s_axis_tready
   func  hold  fast   3       8.8  port budget                 lite_rst_n -> s_axil_wready
   shift setup slow   1    4490.6  scan link                   scan_lockup_0/Q -> u_front.g_register[37].word[8]/SI
   shift setup slow   2    4876.7  scan link                   u_csr.g_copy[0].value[1] -> scan_lockup_0/D
   shift setup slow   3    5808.5  port budget                 rst_n -> s_axis_tready
   shift hold  fast   1       4.9  port budget                 lite_rst_n -> s_axil_awready
   shift hold  fast   2       4.9  port budget                 rst_n -> s_axis_tready
   shift hold  fast   3       8.8  port budget                 lite_rst_n -> s_axil_wready

These are the flow's figures on the extracted routes (``make
layout-reports``). The sign-off's worst setup path at SS is the same FMA
path in lane 1, at +40.4 ps (2.1: +57.4 ps on the accumulator's adder). Its
worst hold path at FF is a lane's issue register into the next register of
its chain (+10.7 ps). The reset gates to the ready outputs have +4.9 ps of
hold in the flow's report and +30.5 ps among the sign-off's output hold
items, whose port model is the limits' driver and load.

Own checks: the feed points, the routed floorplan and chains (utilization
68.9%, band 60 to 70%), the spares and their negative, the SLVT share, the
GDS layers, the reset-to-ready gates (setup +69.5 and +192.6 ps or more at
SS, hold +4.9 ps or more at FF, no delay cell on a gate's branch) and their
negative, the pins' edges, layers and order against 1.2 and their
negatives, and the scan shift and four-state reset runs on the routed
netlist all passed.

Not run or not met here: the drc check samples 107 of the die's 532
windows a run; the flow's own reports read SS and FF only (the sign-off
reads TT as well); and the lanes' region carries 8 single-track edges over
the adjusted capacity at global route, against 4 in R24 and in the taken
floorplan trial (R26, R27).

R24: make signoff of release 2.1
================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 3f72a89, with an
empty build folder, ended with exit 0 after 38.7 minutes: SIGNOFF PASS for
``feu_900`` (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record not applicable), the power goal included, with every own check
passing. ``runs/signoff.csv`` holds its figures. The layout differs from
R23's in the tree stage (late gates sized, late leaves climbing, SRAMs aimed
45 ps ahead) and in the global route stage (shift-mode hold repair, the
reset-to-ready nets held for the setup repair too), after R23's tree missed
the plan by 10.8 ps and two trials showed scan_en 8.4 ps short of hold at the
SE pins of one bank and a hold buffer on ``lite_rst_n``'s gate branch.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1920 s
   PASS  drc          3 of 3 items passed, 1806 s
   figures: synth_cells=61660 cell_area_um2=12316 wire_length_um=7.8468e+05 power_mw=44.770
            setup_slack_ns=0.057411 hold_slack_ns=0.00964
   SIGNOFF PASS feu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock, hold buffer, path and power figures come from ``make
layout-reports``, ``make port-hold``, ``make spare-check`` and ``make
power-table`` on the same layout (its DEF is byte for byte the one that the
working tree builds).

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (2.0)
     - R24 (2.1)
   * - Power at TT on the workload
     - 73.56 mW
     - 44.77 mW
   * - Without the SRAMs' internal power
     - 49.37 mW
     - 44.43 mW
   * - SRAM internal; leakage and pins; configured
     - 24.20; 1.30; 25.00 mW
     - 0.34; 1.30; 25.00 mW
   * - Registers; clock network; logic
     - 10.69; 5.39; 6.98 mW
     - 6.83; 4.35; 6.94 mW
   * - Static drop, worse rail
     - 1.91% (13.4 mV)
     - 1.07% (7.5 mV)
   * - Setup at SS, func (shift)
     - +29.5 ps (+4.57 ns)
     - +57.4 ps (+4.53 ns)
   * - Setup at TT and FF, func
     - +152.1, +169.5 ps
     - +150.2, +167.3 ps
   * - Hold at SS, TT and FF
     - +30.2, +17.7, +10.0 ps
     - +30.0, +18.2, +9.6 ps
   * - Cells after synthesis; routed
     - 62,671; 73,740
     - 61,660; 73,536
   * - Clock gates
     - 239
     - 419 (10 SRAM, 406 bank, 3 pipeline)
   * - Registers behind a gate open under half the cycles
     - not counted
     - 12,719 of 16,512
   * - SLVT share
     - 3.6%
     - 6.6%
   * - Hold buffers (on scan links)
     - 2,059 (19)
     - 2,902 (67)
   * - Hold buffers behind the input ports
     - not counted (1,026 on R21's layout with the SRAM gates alone)
     - 1,115, after 364 taken out by the routing ECO
   * - Spares, reach (all, control)
     - 64 groups, 1.88%; 52.5, 17.5 um
     - 65 groups, 1.92%; 53.4, 21.7 um
   * - Utilization (floorplan, spares, routed)
     - 50.0, 51.3, 52.7%
     - 49.8, 51.2, 53.7%
   * - Core tree at SS (earliest, mean, latest)
     - 302.7, 319.6, 347.2 ps
     - 312.3, 336.7, 364.8 ps
   * - Core tree at FF
     - 177.6, 186.8, 203.2 ps
     - 189.2, 203.5, 223.1 ps
   * - Lite mean against the core mean, SS and FF
     - -0.3, -5.3 ps
     - +6.6, -8.3 ps
   * - SRAM lead at SS
     - 19.7 to 78.3 ps
     - 18.8 to 99.9 ps
   * - Chains
     - 2,063 to 2,064 flops
     - 2,064 flops each
   * - Factor cycles, lanes
     - 426, 3
     - 426, 3
   * - Coverage; mutants
     - 100%, 99.9%; 29 of 30, 16 of 20
     - 99.9%, 99.4%; 29 of 30, 18 of 20

The gates of ``make power-table``
report 406 bank gates from 0 to 31.5% of the cycles (mean 2.0%); the three
pipeline gates are open 98.4% of the time.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - SRAM (all parts)
     - Registers
     - Clock
     - Logic
     - Total
   * - Accumulator
     - 10.805
     - 0.287
     - 0.048
     - 0.266
     - 11.406
   * - Factor buffer
     - 10.555
     - 0.028
     - 0.002
     - 0.000
     - 10.586
   * - Hessian former and operand register file
     - 0
     - 4.887
     - 0.064
     - 2.644
     - 7.595
   * - Pose store
     - 5.283
     - 0.000
     - 0.001
     - 0.000
     - 5.285
   * - Front end
     - 0
     - 1.536
     - 0.040
     - 1.754
     - 3.330
   * - Outbound port, inbound port, CSR
     - 0
     - 0.095
     - 0.017
     - 0.035
     - 0.147
   * - Top level and cells added by the layout
     - 0
     - 0
     - 4.182
     - 2.238
     - 6.420

Worst paths
-----------

.. code-block:: text

   func  setup slow  1  46.0  logic depth, 27 cells  u_front.u_fma.a_issue[4] -> product_align[40]
   func  setup slow  2  47.1  logic depth, 26 cells  g_lane[2].u_fma.product_align[0] -> leading_zeros_sum[3]
   func  setup slow  3  50.2  logic depth, 25 cells  u_front.u_fma.a_issue[4] -> product_align[42]
   func  hold  fast  1   6.0  port budget            lite_rst_n -> s_axil_awready
   func  hold  fast  2   8.0  port budget            lite_rst_n -> s_axil_wready
   func  hold  fast  3   8.8  port budget            lite_rst_n -> s_axil_arready
   shift setup slow  1  4524.1  scan link            scan_lockup_0/Q -> u_axis_in.g_entry[2].spare_word[17]/SI
   shift setup slow  2  4891.7  scan link            u_csr.g_copy[2].value[21]/QN -> scan_lockup_0/D
   shift setup slow  3  5804.3  port budget          rst_n -> s_axis_tready
   shift hold  fast  1   6.0  port budget            lite_rst_n -> s_axil_awready
   shift hold  fast  2   8.0  port budget            lite_rst_n -> s_axil_wready
   shift hold  fast  3   8.8  port budget            lite_rst_n -> s_axil_arready

These are the flow's own figures on its extraction. The FMAs' multiplier
and alignment stages are the deepest logic at SS, as in 2.0; the sign-off's
own worst setup path is a Hessian lane's alignment (+57.4 ps). Hold at FF in
the flow is the three AXI4-Lite reset gates, which carry no delay cell by
rule; the sign-off reads them at +31.2 ps and its worst hold path is the
AXI4-Lite write data at +9.6 ps. The shift paths are the scan link through
the lockup latch and the reset gate under the tester's 2 ns budgets.

What was not run
----------------

The drc check samples 135 of the 672 windows a run. No chip top was built on
the views.

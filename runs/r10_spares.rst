R10: spare cells, and make signoff for release 1.1
==================================================

The layout flow gained a stage that puts spare groups into the base layers
(``flow/spares.tcl``, plan section Spare cells), and ``make signoff
SIGNOFF_ARGS=--record`` then ran from a clean clone of commit 5db1c29 with an
empty build folder. It rebuilt the technology set-up, synthesis and every
layout stage, passed every own check, the spare check among them, and ended
in SIGNOFF PASS with 28 checks passed, exit 0, after 31 minutes. The
DEF and GDS equal those of the working build of the same commit.
``runs/signoff.csv`` holds its figures. Figures that include the SRAMs rest
on their typical-only view and are estimates.

Spares
------

The first layout inserted 40 groups after the first global placement and
measured each group from its centre. The spare check on the routed DEF then
failed its control reach: ``u_csr.factor_record_pulse`` lay 28.8 um from its
group's TIEHI against 25 um. Two causes added up. The scan stitch's
incremental placement, which ran after the spares, moved control registers
by up to 17 um (this one from x = 91.0 to 74.9 um), more than the 4 um
allowance. And the check counts to each kind of the group, which may sit at
the far end of the group's two 6.5 um rows, 3.5 um beyond its centre. The
stage now runs after the stitch, just before legalization, and takes the
group's half extent off every reach as well as the allowance. That gave 61
groups where the first layout had 40, and every register within reach.

A whole sign-off run on the first layout had already shown that no check
needs an entry for the spares: structure, equivalence, rtl, constrained,
clocks and gatesim passed with the tied-off flops and open outputs, and the
record check failed only because the cell area had grown by 2.0% over
R08's record.

.. code-block:: text

   ok    groups: 61 groups of 23 cells (21 in 14 kinds and 2 ties), no other instance named spare_g*
   ok    connections: 3477 inputs on their group's tie net, 122 tie nets driven by their own tie cell with nothing else on them, 1281 outputs open
   ok    fixed: 1403 of 1403 spare cells FIXED
   ok    places: no spare outside the L core, in a channel (2), over a macro (10) or within 8.0 um of a port shape (646), the closest 8.07 um (spare_g002_flop_0 to m_axis_tdata[176])
   ok    reach: 0 of 16507 registers beyond 60.0 um of a kind, worst 54.243 um (oai22, u_hessian.u_orf.omega[179]$_DFF_P_ to spare_g008_oai22_0)
   ok    control reach: 0 of 903 control registers outside the channels beyond 25.0 um of a kind, worst 20.331 um (aoi21, u_front.issue_negate_second$_DFF_P_ to spare_g055_aoi21_0)
         61 groups, 1403 spare cells, 211.7 um2, 1.73% of 12203.4 um2 of standard cells

``make spare-check-negative`` passed its 22 synthetic cases and then took
``spare_g026`` out of the routed DEF, the group that alone serves 258
registers with some kind: the check failed with 258 registers beyond 60 um
(worst 66.6 um), as it must. The farthest registers from any group are the
Hessian former's operand registers in the middle of the factor buffer's
channel, where no spare may go.

Before and after
----------------

.. list-table:: Sign-off and flow figures, R08 (release 1.0) and R10
   :header-rows: 1

   * - Figure
     - R08
     - R10
   * - Cells, routed, no fill, decap or taps
     - 71,362
     - 72,814
   * - Spare cells, area, share of the cell area
     - none
     - 1,403 in 61 groups, 211.7 um2, 1.73%
   * - Cell area (sign-off)
     - 11,942.8 um2
     - 12,203.4 um2
   * - L core utilization: floorplan, with spares, routed
     - 49.9%, none, 51.9%
     - 49.9%, 51.2%, 52.4%
   * - Power, static drop
     - 67.7 mW, 1.80%
     - 68.3 mW, 1.80%
   * - Clock network power
     - 4.33 mW
     - 4.88 mW
   * - Setup WNS, func SS (flow)
     - +43.0 ps (+35.0)
     - +52.8 ps (+37.8)
   * - Setup WNS, shift SS
     - +4.62 ns
     - +4.58 ns
   * - Hold WNS, func and shift FF (flow)
     - +9.1 ps (+8.9)
     - +8.6 ps (+8.2)
   * - Clock latency, skew, port skew (sign-off)
     - 321, 47.5, 22.2 ps
     - 373, 55.8, 25.8 ps
   * - Core tree spread SS, FF (``scripts/clock_report.tcl``)
     - 44.7, 26.6 ps
     - 48.1, 27.5 ps
   * - Lite tree mean after the core mean, SS, FF
     - 16.2, 6.5 ps
     - 34.1, 9.3 ps
   * - Hold buffers (scan links, functional)
     - 1,672 (32, 1,640)
     - 1,768 (39, 1,729)
   * - Wire length
     - 755,809 um
     - 759,684 um
   * - Die
     - 64,497 um2
     - 64,497 um2, outline unchanged

The spares draw only leakage. The clock tree came out differently on the
new placement: 11 balance buffers at the lite root where R08 had 9, and a
core tree whose extracted mean is 340.0 ps at SS against 305.3 ps. The
tree stage balanced the lite tree to 8.4 ps after the core tree on its
estimated wires, and the routed core tree came out 30 ps faster than that
estimate while the lite tree barely moved, so the lite tree now trails by
34.1 ps at SS. Every core register still lies within 30 ps of the core mean
(within 26.3 ps at SS and 14.8 ps at FF), and the crossing paths close.

Worst paths
-----------

From ``make layout-reports`` on the routed design of R10:

.. code-block:: text

   mode  check corner #  slack_ps  cause                       dominant stage
   func  setup slow   1      37.8  logic depth, 31 cells       cell 80.2 ps u_hessian.g_lane[2].u_fma.b_issue[4]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
   func  setup slow   2      39.2  logic depth, 31 cells       cell 80.2 ps u_hessian.g_lane[2].u_fma.b_issue[4]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
   func  setup slow   3      41.4  port budget                 cell 40.3 ps hold10879 (BUFx4_ASAP7_75t_R)
   func  hold  fast   1       8.2  port budget                 cell 19.1 ps u_csr._2603_ (AO32x1_ASAP7_75t_R)
   func  hold  fast   2      11.8  port budget                 cell 17.6 ps input7908 (BUFx2_ASAP7_75t_R)
   func  hold  fast   3      11.9  scan link                   cell 25.9 ps u_hessian.g_lane[2].u_fma.leading_zeros_sum[3]$_DFF_P_ (SDFHx1_ASAP7_75t_SL)
   shift setup slow   1    4575.7  scan link                   cell 99.0 ps scan_lockup_0 (DLLx1_ASAP7_75t_R)
   shift setup slow   2    4905.1  scan link                   cell 100.5 ps u_csr.drain_copy[15]$_DFF_P_ (SDFHx1_ASAP7_75t_R)
   shift setup slow   3    5741.4  port budget                 cell 40.3 ps hold10879 (BUFx4_ASAP7_75t_R)
   shift hold  fast   1       8.2  port budget                 cell 19.1 ps u_csr._2603_ (AO32x1_ASAP7_75t_R)
   shift hold  fast   2      11.8  port budget                 cell 17.6 ps input7908 (BUFx2_ASAP7_75t_R)
   shift hold  fast   3      11.9  scan link                   cell 25.9 ps u_hessian.g_lane[2].u_fma.leading_zeros_sum[3]$_DFF_P_ (SDFHx1_ASAP7_75t_SL)

The func setup paths are an FMA lane's multiplier from its operand register
(logic depth) and the reset into ``s_axis_tready`` (port budget). The hold
paths are an AXI4-Lite input into the CSR block and the lite reset into
``s_axil_awready`` (port budgets with the repair's 10 ps margin), and one
scan link. Shift setup has 4.6 ns to spare; shift hold is func hold, since
the port budgets and links are the same.

Sign-off
--------

Excerpt of the summary (``build/signoff/feu``, 31 minutes for the whole
``make signoff`` with ``-j 8``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  slack        36 of 36 items passed, 488 s
   PASS  power        4 of 4 items passed, 839 s
   PASS  clocks       16 of 16 items passed, 1114 s
   PASS  rtl          7 of 7 items passed, 1129 s
           note: not a full proof: 262 of 52472 compare points rest on 20000 random cycles (u_acc.drain_slice_valid[0], u_acc.drain_slice_valid[2], u_acc.drain_slice_valid[3] and 259 more)
   PASS  routing      6 of 6 items passed, 1158 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 1492 s
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
           note: 238804 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1591 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS feu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` passed: the feed points match the
configuration, the routed floorplan and chains (8 chains, 2,063 to 2,064
flops, one lockup latch, 16,507 scan flops and no spare among them), the
spare check and its negative test, SLVT at 2.9% of the routed cells, no
shape on V7 or above in the GDS, the scan shift run (8 chains, 2,320 shift
cycles) and the four-state reset run (792 output checks) on the routed
netlist, each of the last two failing on its broken copy as it should.

Not run or not covered
----------------------

- The drc check covers 135 of the die's 672 windows; R11 records three
  further draws on the same GDS.
- The rtl check's proof leaves 262 of 52,472 compare points to 20,000
  random cycles (R08: 242).
- Not applicable: frozen (nothing is frozen yet), antenna (the kit has no
  antenna rules), rebuilt (no committed view), levels (no hardened block
  inside), faults (none listed).
- The spare check measures distance, not routability: no fix was routed to
  a spare. A spare flop's clock and reset need a fix of their own (plan,
  Spare cells).
- The reach of 25 um holds for the control registers outside the macro
  channels; the one control register inside a channel
  (``u_front.s0_drain``) is held to 60 um.
- Mutants 7, 93, 97, 106 and 110 survive and the drain wait arm is
  uncovered, for the reasons in R06.

R08: balanced core tree, scan order by leaf, and a clean make signoff
====================================================================

The layout flow of R05 was changed at the clock tree stage and at the end of
routing, and ``make signoff SIGNOFF_ARGS=--record`` then ran from a clean
clone of commit 854e979 with an empty build folder. It rebuilt the technology
set-up, synthesis and every layout stage, merged the GDS, passed every own
check and ended in SIGNOFF PASS with 28 checks passed, exit 0, after 33
minutes. The DEF and GDS it built are byte for byte those of the working
build of the same commit. ``runs/signoff.csv`` holds its figures. Timing that
touches the SRAMs rests on their typical-only view and is an estimate.

Cause
-----

R05 reported a core tree spread of 197.6 ps at SS. That figure counted the
ten SRAM clock pins as registers, because the report looked for them by a
Liberty attribute that the fakeram view does not set. Over the 16,272
register clock pins alone the spread was 90.7 ps at SS and 48.9 ps at FF,
still twice the tree builder's own estimate (26 ps). The late registers were
the accumulator at the east end of the south leg (up to 382 ps against a
mean of 321 ps) and the front end's gated register groups under the pose
store. Both sat below tree nets on which the flow had hung SRAM clock pins
after the tree was built. Each pin loads 25 fF, as much as 40 flops, and
on ``clknet_5_4_0_clk`` two of them took the net to 63 fF, of which 13 fF
were its own, and its buffer to 42 ps, where its neighbours took about 30.
The clock gates were not at fault: away from those nets, gated and ungated
registers of one depth arrived within a few ps of each other.

Most of the 8,873 hold buffers were on scan links (5,778), with no logic
between QN and SI. Hold is checked from the early launch clock to the late
capture clock, and only the clock path that both flops share is credited
back. The chains ran in 10 um serpentine columns, so 10,836 of the 16,264
links joined flops under different leaf buffers, often on branches that
part near the root. The 5% derates on that unshared path alone came to
up to about 18 ps at FF, against an allowance of 11 ps (plan, Clock trees).

Fixes
-----

- Each SRAM clock pin has a BUFx8 of its own beside its pins, fed from two or
  three levels above the leaves (``flow/clock_tree.tcl``).
- Once the trees are built, each chain keeps its flops and domains, and the
  flops of a domain are sorted by the depth-first order of their leaf clock
  nets, with the stitch order kept inside a leaf (``flow/scan_reorder.tcl``).
- The upper half of the tree's levels is routed with the tree builder's
  double-spacing rule again. The final stage completes the rule in the DEF
  with the kit's M8, M9 and pad layer, which the sign-off's DEF reader asks
  for (``scripts/complete_def_rules.py``). Its first error on a DEF with the
  rule as written was ``Non-default rule (CTS_NDR_0) has no rule for layer
  M8``.
- The outline is fixed as numbers in the settings (plan, Floorplan).

The first make signoff of this work failed: 67 accumulator registers had a
different next state from the RTL, and every gate-level bench run failed on
the final netlist. The reorder had moved the buffer after a chain's old last
flop to the new last flop, and in that chain the buffer also drove the old
flop's functional loads. Only the chain's own next pin (the lockup latch's D
or the scan_out port buffer's input) moves now, and the routed netlist is
proved equal to the RTL (equivalence in 24 s). CI checked equivalence on
the placed netlist only, which the reorder does not touch, so this fault
showed first in the whole sign-off run. CI now also takes the flow to the
routed netlist and proves that equal to the RTL. The same proof on the
faulty netlist ended without an answer after 805 s (exit 2), which fails.

Before and after
----------------

Flow figures are on extracted wires at the end of the flow. The middle rows
are intermediate layouts. The two rows marked with an asterisk carried the
reorder fault above, so their setup figures do not count.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - Hold buffers (scan, functional)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Core spread SS, FF (ps)
   * - R05
     - 78,477
     - 8,873 (5,778, 3,095)
     - +33.0
     - +9.2
     - 90.7, 48.9
   * - SRAM clock buffers
     - 75,963
     - 6,325 (4,684, 1,641)
     - +33.4
     - +10.2
     - 46.6, 26.3
   * - and scan order by leaf*
     - 71,639
     - 1,841 (31, 1,810)
     - +47.6
     - +9.9
     - 48.7, 27.1
   * - and trunk rule*
     - 71,445
     - 1,648 (32, 1,616)
     - +63.3
     - +9.2
     - 45.3, 26.8
   * - R08
     - 71,362
     - 1,672 (32, 1,640)
     - +35.0
     - +8.9
     - 44.7, 26.6

Nearly all of the 1,640 functional hold buffers sit behind input ports
(1,025 on ``s_axis_tdata`` alone). Their budgets count from the mean clock
arrival with no minimum input delay, so the late capture clock with its
derate, the hold time, the 8 ps uncertainty and the 10 ps repair margin all
fall on the port's own short path. About 170 are on register-to-register
paths in the Hessian former and the CSR block.

.. list-table:: Sign-off figures, R05 and R08
   :header-rows: 1

   * - Figure
     - R05
     - R08
   * - Setup WNS, func SS
     - +42.8 ps
     - +43.0 ps
   * - Setup WNS, shift SS
     - +4.57 ns
     - +4.62 ns
   * - Hold WNS, func and shift FF
     - +9.3 ps
     - +9.1 ps
   * - Setup and hold TNS, both modes, every corner
     - 0
     - 0
   * - Clock latency, skew, port skew
     - 344, 88, 60 ps
     - 321, 47.5, 22.2 ps
   * - Cells, cell area
     - 78,477, 12,530.6 um2
     - 71,362, 11,942.8 um2
   * - Power (SRAMs at 2.5 mW), static drop
     - 67.7 mW, 1.80%
     - 67.7 mW, 1.80%
   * - Wire length
     - 711,173 um
     - 755,809 um
   * - Die, L core utilization
     - 64,497 um2
     - 64,497 um2 (goal at most 64,500), 44.5% by the sign-off's count

The routed wire grew by 6.3%, mostly from scan links that now run inside a
leaf cluster of up to 40 um instead of to the next flop of a 10 um column.

.. list-table:: Clock trees (``scripts/clock_report.tcl``, register clock pins, midway between early and late)
   :header-rows: 1

   * - Tree and corner
     - R05 mean, spread (ps)
     - R08 mean, spread (ps)
   * - core_clk SS
     - 321.2, 90.7
     - 305.3, 44.7
   * - lite_clk SS
     - 344.9, 2.8
     - 321.5, 2.7
   * - core_clk FF
     - 187.4, 48.9
     - 180.0, 26.6
   * - lite_clk FF
     - 200.1, 1.9
     - 186.6, 1.8

Every core register lies within 22.8 ps of the mean at SS and 13.8 ps at FF,
inside the budget of 30 ps. The ten SRAM clock pins lead the register mean
by 40.7 to 72.8 ps at SS and 18.9 to 38.7 ps at FF, and the worst hold slack
at their inputs is +99.1 ps at SS and +23.4 ps at FF.

Worst paths
-----------

From ``make layout-reports`` (``scripts/path_report.tcl``), one mode and
corner a session, on the extracted routed design:

.. code-block:: text

   mode  check corner #  slack_ps  cause                       dominant stage
   func  setup slow   1      35.0  logic depth, 25 cells       cell 98.9 ps u_front.u_fma._6230_ (FAx1_ASAP7_75t_L)
   func  setup slow   2      37.0  logic depth, 34 cells       cell 63.9 ps u_hessian.g_lane[2].u_fma._5883_ (FAx1_ASAP7_75t_R)
   func  setup slow   3      41.8  logic depth, 25 cells       cell 127.2 ps u_hessian.g_lane[2].u_fma._7121_ (FAx1_ASAP7_75t_R)
   func  hold  fast   1       8.9  port budget                 cell 16.1 ps hold12470 (BUFx4_ASAP7_75t_R)
   func  hold  fast   2       9.5  port budget                 cell 18.5 ps u_csr._2603_ (AO32x1_ASAP7_75t_R)
   func  hold  fast   3      10.0  port budget                 cell 18.0 ps hold12462 (BUFx4_ASAP7_75t_R)
   shift setup slow   1    4612.6  scan link                   cell 96.5 ps scan_lockup_0 (DLLx1_ASAP7_75t_R)
   shift setup slow   2    4901.8  scan link                   cell 97.2 ps u_csr.drain_copy[30]$_DFF_P_ (SDFHx1_ASAP7_75t_R)
   shift setup slow   3    5795.5  port budget                 cell 34.9 ps rebuffer3011 (BUFx2_ASAP7_75t_R)
   shift hold  fast   1       8.9  port budget                 cell 16.1 ps hold12470 (BUFx4_ASAP7_75t_R)
   shift hold  fast   2       9.5  port budget                 cell 18.5 ps u_csr._2603_ (AO32x1_ASAP7_75t_R)
   shift hold  fast   3      10.0  port budget                 cell 18.0 ps hold12462 (BUFx4_ASAP7_75t_R)

The setup paths are the FMA lanes' multiplier arrays (logic depth), each from
an operand register through 25 to 34 cells to the product alignment. The
hold paths are AXI4-Lite inputs into CSR registers with the 10 ps margin of
the repair (port budget). In shift mode the setup paths are the scan links
through the lockup latch, with 4.6 ns to spare, and the hold paths are those
of func mode, since the port budgets are the same.

Sign-off
--------

Excerpt of the summary (``build/signoff/feu``, 1989 s for the whole
``make signoff`` with ``-j 8``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 395 s
   PASS  slack        36 of 36 items passed, 578 s
   PASS  rtl          7 of 7 items passed, 826 s
           note: not a full proof: 242 of 52472 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 838 s
   PASS  routing      6 of 6 items passed, 1173 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       16 of 16 items passed, 1306 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  gatesim      24 of 24 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 1649 s
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
           note: 239406 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1747 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS feu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` passed: the feed points match the
configuration, the routed floorplan and chains (8 chains, 2,063 to 2,064
flops, one lockup latch), SLVT at 3.7% of the routed cells against 35%, no
shape on V7 or above in the GDS, the scan shift run (8 chains, 2,320 shift
cycles) and the four-state reset run (792 output checks) on the routed
netlist, and each of the last two failing on its broken copy as it should.

DRC on further windows
----------------------

The drc check samples 135 of the die's 672 windows of 10 um. It ran three
more times on the same GDS, each with a seed of its own and its own output
folder:

.. list-table::
   :header-rows: 1

   * - Draw
     - Output folder
     - Windows
     - Markers judged
     - Stock markers
     - Time
   * - default (in the whole run)
     - ``build/signoff/feu``
     - 135 of 672
     - 0
     - 239,406
     - 1649 s into the run
   * - ``--seed 11``
     - ``build/signoff/drc_seed11``
     - 135 of 672
     - 0
     - 239,449
     - 1173 s
   * - ``--seed 12``
     - ``build/signoff/drc_seed12``
     - 135 of 672
     - 0
     - 241,757
     - 1177 s
   * - ``--seed 13``
     - ``build/signoff/drc_seed13``
     - 135 of 672
     - 0
     - 249,697
     - 1223 s

Each seeded run was ``signoff run signoff/feu.toml --only drc --seed N -j 4``,
the three side by side, and each passed its three items (GDS wires and cells
against the database, and the deck's 258 rules). The check does not report
which windows it drew, so the share of the die covered by the four draws
together is not known; with 135 of 672 windows a draw, it is at most 540.

Not run or not covered
----------------------

- The drc check covers the windows above and no others. The sign-off does
  not check the trunks' double spacing, which rests on the router.
- Mutants 7, 93, 97, 106 and 110 survive, and the drain wait arm is
  uncovered, for the reasons in R06.

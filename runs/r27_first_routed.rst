R27: first routed passes of release 3.0
=======================================

The runs below took T4's floorplan of R26 (density 0.66) to the routed
database with the flow changes that the compact core asked for, in a clean
clone with a build folder seeded only with the synthesis output. Before
them, a whole sign-off ran on T4's own layout.

Whole sign-off on T4
--------------------

``signoff run signoff/feu_compact.toml --out build/signoff/try1`` on T4's
routed layout (commit 630b681 with the routing ECO's fix of 616098c) ran
for 34.7 minutes. Every check passed except ``record``, which had no row of
``feu_compact`` to compare with; ``make -k own-checks`` passed as well.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 513 s
   PASS  ir           2 of 2 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 1887 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... die_area_um2=49381 ... power_mw=44.799 period_ns=1.111 setup_slack_ns=0.035668 hold_slack_ns=0.011356 ...

Setup +35.7 ps at SS, hold +11.4 ps at FF, drop 1.32% (VSS, at
``u_acc_3``), 44.80 mW. The drc check ran its deck on 107 of the die's 532
windows: 0 markers judged, 183,051 in the 14 rules that stock blocks break
too. T4's layout carried 3,718 hold buffers, 1,250 of
them behind the input ports and 2,412 between registers.

Changes
-------

- Spare sites (design review DR-25): the base lattice's group sites are
  found from the floorplan and held by hard placement blockages before
  global placement; the spares stage refills exactly those boxes after the
  scan stitch. 7 of the 49 groups are on the base lattice, all in reserved
  sites. Cells placed on the base sites when the spares go in fell from 107
  to 28.
- Inbound hold: each inbound bit whose registers all miss the hold margin
  first gets a shared delay right behind its port buffer
  (``flow/port_hold.tcl``, ``doc/plan.rst``). The hold buffer reports count
  these apart.
- The routing ECO leaves ``scan_en``'s hold buffers alone and looks at a
  buffer's room before its delay.
- SRAM clock hookup (pass B only): the climb toward the 45 ps lead keeps
  the level nearest the aim.

Passes
------

.. list-table::
   :header-rows: 1

   * - Figure
     - T4 (R26)
     - Pass A (52e2e24)
     - Pass B (2e9ffd2)
   * - Overflow at global route
     - 256 tracks on 219 edges
     - 253 tracks on 216 edges
     - 208 tracks on 174 edges
   * - Lanes' region at global route
     - 4 edges
     - 3 edges
     - 8 edges
   * - Routed setup WNS at SS, hold WNS at FF (flow, ps)
     - +28.2, +2.8
     - +37.6, +5.3
     - +28.9, +4.9
   * - Cells routed
     - 74,059
     - 72,913
     - 72,435
   * - Hold buffers (scan links, inbound, SRAM outputs, SRAM inputs, between registers)
     - 3,718 (52, 1,250, 0, 4, 2,412)
     - 2,368 (43, 1,001, 670, 6, 648)
     - 1,822 (49, 1,053, 0, 42, 678)
   * - Shared inbound hold buffers after the routing ECO
     - 
     - 398
     - 597
   * - Core tree at SS, min/mean/max (ps)
     - 328.8/357.8/379.1
     - 340.7/362.3/385.5
     - 334.9/353.0/368.5
   * - Core tree at FF (ps)
     - 203.6/215.1/228.3
     - 198.7/208.4/220.4
     - 196.0/205.9/215.6
   * - SRAM lead at SS (ps)
     - 48.6 to 83.8
     - 51.6 to 155.2
     - 46.5 to 72.4
   * - Spares
     - 54 groups, 1.51%
     - 49 groups, 1.46%
     - 49 groups, 1.46%

Pass A's tree clocked ``u_factor_3`` 155.2 ps and ``u_acc_2`` 104.6 ps ahead
of the register mean: the climb toward the aim stopped at the first level
at or past it, and on the compact tree one level up from the nearest leaf
jumped 95 ps. The SRAMs' outputs then launched far earlier than the
registers that capture them, and 670 hold buffers went onto the SRAM
outputs. Pass B keeps the level nearest the aim, and the leads close up to
46.5 to 72.4 ps; no hold buffer stands on an SRAM output.

In pass B every core register lies within 18.1 ps of the mean at SS and
9.9 ps at FF, and the lite tree's mean is 5.1 ps ahead of the core's at SS.
The three worst routed setup paths at SS (28.9 to 32.8 ps) run in lane 1's
FMA from ``b_issue[3]`` to ``product_align``, 25 to 29 cells of logic; the
worst hold paths at FF are the reset gates to the ready outputs (4.9 ps),
which no repair may touch.

The lanes' region had 8 edges over the adjusted capacity at pass B's
global route, each one track over and scattered over the region, against
4 in R24 and in T4. Pass A's placement is the same as pass B's, and its
global route had 3 there, so the count moves with the tree and the repairs
by a few single-track edges.

Density 0.64 on pass B's flow
-----------------------------

Lowering the placement density once more, to 0.64, gave a placed WNS of
+8.2 ps, 397 tracks on 347 edges at global route (263 edges in the
accumulator's channel) and 4 in the lanes' region. The whole block routes
worse, so the density stays at 0.66.

Not run on these passes: sign-off, power and drop (see R28).

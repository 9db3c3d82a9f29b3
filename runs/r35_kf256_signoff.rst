R35: clean-checkout sign-off of feu_kf256
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 58ecda0
with an empty build folder. It ended with exit 0 after 52.3 minutes:
SIGNOFF PASS for ``feu_kf256`` (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable), the die, power and throughput
goals included, with every own check passing. ``runs/signoff.csv`` holds its
figures (83620f5). The layout is that of R32 pass F: the routed DEF came out
byte for byte as pass F's (sha256 ``118468a7...``). The FAIL lines in the
log belong to the own checks' negative tests, which must fail.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=66702 die_area_um2=64497 cell_area_um2=13285 wire_length_um=1.0423e+06 power_mw=46.009
            setup_slack_ns=0.032826 hold_slack_ns=0.009173 factor_lane_cycles=1278
   SIGNOFF PASS feu_kf256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock, hold buffer and region figures come from ``make layout-reports``
and ``make region-reports`` in the same clone on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - R24 (2.1)
     - R28 (3.0)
     - R35 (4.0)
   * - Die; utilization of the L core (floorplan, spares, routed)
     - 64,497 um2; 49.8, 51.2, 52.6%
     - 49,381 um2; 65.7, 67.3, 68.9%
     - 64,497 um2; 65.5, 66.9, 68.4%
   * - Overflow at global route (lanes' region)
     - 794 tracks on 544 edges (4)
     - 208 tracks on 174 edges (8)
     - 476 tracks on 422 edges (10)
   * - Power at TT on the workload
     - 44.77 mW
     - 44.49 mW
     - 46.01 mW
   * - SRAMs; registers; clock network; logic; leakage
     - not split in R24's record
     - 26.64; 6.83; 3.93; 7.09 mW
     - 26.69; 7.08; 4.28; 7.96; 1.35 mW
   * - Static drop, VSS and VDD
     - 1.07% (worse rail), 49 feed points
     - 1.32%, 1.16%, 38 feed points
     - 1.50% (10.5 mV), 1.26%, 2.1's 49 feed points
   * - Setup at SS, TT and FF, func
     - +57.4, +150.2, +167.3 ps
     - +40.4, +157.6, +173.9 ps
     - +32.8, +151.4, +168.1 ps
   * - Setup at SS, TT and FF, shift
     - +4.53 ns at SS
     - +4.50, +4.66, +4.75 ns
     - +4.50, +4.66, +4.75 ns
   * - Hold at SS, TT and FF, func (shift at FF)
     - +30.0, +18.2, +9.6 ps
     - +28.0, +15.7, +10.7 ps
     - +29.8, +16.8, +10.4 ps (+9.2 ps)
   * - Cells after synthesis; routed
     - 61,660; 73,536
     - 61,660; 72,435
     - 66,702; 78,971
   * - SLVT share
     - 6.6%
     - 5.1%
     - 3.8%
   * - Hold buffers (scan links; inbound ports, shared; SRAM inputs; between registers)
     - 2,902 (67; 1,115; 0; 1,720)
     - 1,822 (49; 1,053, 597; 42; 678)
     - 1,996 (46; 1,065, 460; 7; 878)
   * - Spares, reach (all, control)
     - 65 groups, 1.92%; 53.4, 21.7 um
     - 49 groups, 1.40%; 55.3, 20.5 um
     - 45 groups, 1.23%; 55.4, 24.1 um
   * - Core tree at SS (earliest, mean, latest)
     - 312.3, 336.7, 364.8 ps
     - 334.9, 353.0, 368.5 ps
     - 372.7, 392.1, 409.2 ps
   * - Core tree at FF
     - 189.2, 203.5, 223.1 ps
     - 196.0, 205.9, 215.6 ps
     - 219.9, 230.6, 243.9 ps
   * - Lite mean against the core mean, SS and FF
     - +6.6, -8.3 ps
     - -5.2, -8.6 ps
     - -5.7, -11.8 ps
   * - SRAM lead at SS (FF)
     - 18.8 to 99.9 ps
     - 46.5 to 72.4 ps (21.3 to 42.9 ps)
     - 42.6 to 50.1 ps (20.9 to 31.7 ps)
   * - Chains
     - 2,064 flops each
     - 2,064 flops each, one lockup latch
     - 2,251 or 2,252 flops, one lockup latch
   * - Wire length
     - 784,682 um
     - 782,209 um
     - 1,042,285 um
   * - Coverage; mutants
     - 99.9%, 99.4%; 29 of 30, 18 of 20
     - 99.9%, 99.4%; 29 of 30, 18 of 20
     - 100%, 99.6%; 29 of 30, 18 of 20

The SRAM row of R28 is its internal, leakage and configured power
(0.34 + 1.30 + 25.00 mW). The drc check judged no marker on its 135 of the
die's 672 windows and left 244,125 in the 14 rules that stock blocks break
too.

Global route by region (``make region-reports``, room less the macros):

.. code-block:: text

   region           room_um2 cells_um2 density   edges overflow
   inbound            2976.1    1523.9   0.512       0        0
   west_channel       2364.6     627.6   0.265       9        9
   above_west         2239.4    1061.0   0.474      13       14
   lanes              9291.5    4229.8   0.455      10       10
   under_row          2409.2    1170.6   0.486      10       10
   east_channel       2105.9     620.9   0.295       1        1
   above_east         3384.9    1848.6   0.546      10       12
   csr                1019.3     437.3   0.429       0        0
   acc_channel_west   1960.7     970.6   0.495      17       17
   acc_channel_east   1960.7     953.7   0.486       6        6
   row_east            510.8      48.1   0.094       0        0
   over_macros           0.0       0.0   0.000     189      189
   elsewhere             0.0      14.5   0.000     118      243

Routed wire by driving unit: Hessian former 155,849 um (R24: 159,287),
accumulator 168,297 (133,088), front end 82,666 (87,760), outbound port
19,577 (41,466).

What stays open
---------------

- The lanes' region has 10 single-track edges over the adjusted capacity at
  global route, against R24's 4 (DR-24, DR-30). R31's three attempts and
  the guides of R35 brought it from 37 (R32 pass B) to 10.
- The router counts four spacing faults between the obstructions of
  ``u_acc_1`` and ``u_acc_2``, which stand back to back 14 nm apart after
  the row is snapped to the die grid. The sign-off's routing and drc checks
  pass, since the macros have no layout in the GDS. Three fixes were tried
  on this code, and each cleared the four faults but moved the global
  placement so far that the front end's header registers ended out of the
  spare control reach of 25 um:

  .. list-table::
     :header-rows: 1

     * - Attempt
       - Router faults
       - Overflow at global route
       - Worst control register from a spare
     * - East pair one grid step further (0.446 um gap, R32 pass E)
       - 0
       - 2,267 tracks on 2,232 edges
       - 33.5 um
     * - Pairs abutted, no gap
       - 0
       - 799 tracks on 750 edges
       - 40.9 um (4 registers)
     * - Pairs abutted, and the stitched cells also improved before the
         spare groups are sited
       - 0
       - 773 tracks on 740 edges
       - 30.2 um (1 register)
     * - Taken: 14 nm seam (pass F, R35)
       - 4
       - 476 tracks on 422 edges
       - 24.1 um

  The header registers (``u_front.s0_header``) are fed from the inbound
  port in the west, and the front end's guide holds them at the pose
  store's west macro. The detailed placement's improvement pass then
  carries some of them 35 to 50 um west, so their control reach rests on
  where they happen to land; with 24.1 um against 25 um, R35 has little
  margin there.
- Hold buffers: 1,996 against R28's 1,822, 878 of them between registers
  against 678, placed on the global route's clock estimate (R32).

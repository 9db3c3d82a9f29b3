R38: first routed layout of release 4.1
=======================================

``make PART=kf256 gds`` on main at f5a3ac2 (the abutted row, spares sited
after the improvement pass, hold repairs at global route on the placement's
estimate), four threads, on 4.0's netlist. Then ``make -k own-checks``,
``make layout-reports``, ``make region-reports`` and ``signoff run
signoff/feu_kf256.toml --only timing,layout -j 8 --out
build/kf256/signoff/try41`` on that layout. The layout stages took about six
minutes. The routed DEF has sha256 ``752511fa...``; R39 rebuilt it byte for
byte from a clean clone.

Seam and router
---------------

The floorplan prints the seam, and the routing ECO ends with no fault:

.. code-block:: text

   floorplan: the pairs stand 0.000 um apart
   [INFO DRT-0199]   Number of violations = 0.
   final: 79258 cells, 13324.5 um2, SLVT 3.3%, 0 router violations
   ok    macro spacing: 3 pairs of macros within 2 um, gaps 0.000, 0.720 um; touching or at least the obstructions' spacing, up to 0.072 um

The router counts 0 faults on the whole routed database (R35: 4, all at the
seam). The partial sign-off passed placement, grid, macros, electrical,
parasitics, slack, corners, routing, power, ir, exceptions, constrained,
clocks and sdc.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R28 (3.0)
     - R35 (4.0)
     - R38 (4.1)
   * - Router faults after the routing ECO
     - 0
     - 4
     - 0
   * - First global route; after the stage's repairs
     - 208 on 174 (after repairs)
     - 511 on 422; 476 on 422
     - 892 on 720; 717 on 590
   * - Lanes' region, single-track edges at global route (R24: 4)
     - 8
     - 10
     - 20
   * - Setup at SS, TT, FF (sign-off's timing check)
     - +40.4, +157.6, +173.9 ps
     - +32.8, +151.4, +168.1 ps
     - +29.6, +141.0, +160.5 ps
   * - Hold at SS, TT, FF
     - +28.0, +15.7, +10.7 ps
     - +29.8, +16.8, +10.4 ps (shift +9.2)
     - +22.2, +9.4, +7.1 ps (both modes)
   * - Hold buffers put in at global route
     - not recorded
     - 1,050
     - 29
   * - Hold buffers in the layout (scan links; inbound ports, shared; SRAM
       inputs; between registers)
     - 1,822 (49; 1,053, 597; 42; 678)
     - 1,996 (46; 1,065, 460; 7; 878)
     - 1,861 (27; 1,167, 738; 24; 643)
   * - Spares; reach, control reach (routed)
     - 49 groups, 1.40%; 55.3, 20.5 um
     - 45 groups, 1.23%; 55.4, 24.1 um (limit 25)
     - 46 groups, 1.20%; 55.9, 20.0 um (limit 22)
   * - Core tree at SS, earliest, mean, latest
     - 334.9, 353.0, 368.5 ps
     - 372.7, 392.1, 409.2 ps
     - 345.1, 365.5, 390.4 ps
   * - Core tree at FF
     - 196.0, 205.9, 215.6 ps
     - 219.9, 230.6, 243.9 ps
     - 210.9, 222.5, 238.1 ps
   * - Lite mean against the core mean, SS and FF
     - -5.2, -8.6 ps
     - -5.7, -11.8 ps
     - -0.8, -14.1 ps
   * - SRAM lead at SS
     - 46.5 to 72.4 ps
     - 42.6 to 50.1 ps
     - 40.9 to 54.0 ps
   * - Power at TT; static drop
     - 44.49 mW; 1.32%
     - 46.01 mW; 1.50%
     - 46.04 mW; 1.51%
   * - Cells routed; wire length
     - 72,435; 782,209 um
     - 78,971; 1,042,285 um
     - 79,258; 1,118,953 um

Global route by region (``make region-reports``, first global route):

.. code-block:: text

   region           room_um2 cells_um2 density   edges overflow
   above_west         2239.4    1047.6   0.468      57       60
   lanes              9291.5    4235.5   0.456      20       20
   acc_channel_west   1960.7     957.1   0.488     149      176
   over_macros           0.0       0.0   0.000     289      295
   elsewhere             0.0      16.5   0.000     121      313

The reset gates pass with +41.6 ps (``rst_n``) and +185.4 ps
(``lite_rst_n``) of setup and +7.0 ps of hold, without delay cells. Every
own check passed, the netlist runs included (scan shift of 8 chains, both
resets four-state).

What got worse
--------------

- The first global route (892 tracks on 720 edges) is over R24's bar and
  R35's figure, and the lanes' region has 20 single-track edges, so both
  stay pending (R37 gives the cause).
- Hold at FF is +7.1 ps against R35's +10.4 ps, with 135 fewer hold
  buffers, and setup at SS +29.6 against +32.8 ps.
- The lite tree stands 14.1 ps ahead of the core mean at FF (SS: -0.8 ps,
  the budget of 10 ps is set at SS).

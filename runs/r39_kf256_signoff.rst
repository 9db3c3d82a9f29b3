R39: clean-checkout sign-off of release 4.1
===========================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 405fa52
with an empty build folder and an empty HOME. It ended with exit 0 after
about 49 minutes: SIGNOFF PASS for ``feu_kf256`` (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record not applicable), the die, power
and throughput goals included, with every own check passing.
``runs/signoff.csv`` holds its figures (a8737e9). The synthesized netlist is
4.0's byte for byte (sha256 ``c2539163...``, as R35's), and the routed DEF
is R38's (sha256 ``752511fa...``); the GDS has sha256 ``2c190a41...``. The
FAIL lines in the log belong to the own checks' negative tests, which must
fail.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_factor_cycles=426 bench_lanes=3 synth_cells=66702 die_area_um2=64497 core_area_um2=62276
            cell_area_um2=13325 wire_length_um=1.119e+06 power_mw=46.042 period_ns=1.111 setup_slack_ns=0.029586
            hold_slack_ns=0.007105 timed_endpoints=97378 exceptions=1 excepted_endpoints=0 factor_lane_cycles=1278
   SIGNOFF PASS feu_kf256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout's own figures (router faults, hold buffers by class, clock
trees, spares, regions) are R38's, since the DEF is the same, and R38 gives
them beside R28 and R35. The sign-off's own figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - R28 (3.0)
     - R35 (4.0)
     - R39 (4.1)
   * - Setup at SS, TT, FF (func; shift at SS)
     - +40.4, +157.6, +173.9 ps; +4.50 ns
     - +32.8, +151.4, +168.1 ps; +4.50 ns
     - +29.6, +141.0, +160.5 ps; +4.50 ns
   * - Hold at SS, TT, FF
     - +28.0, +15.7, +10.7 ps
     - +29.8, +16.8, +10.4 ps (+9.2 shift)
     - +22.2, +9.4, +7.1 ps (both modes)
   * - Power at TT on the workload; SRAMs; clock network
     - 44.49 mW
     - 46.01; 26.69; 4.28 mW
     - 46.04; 26.70; 4.34 mW
   * - Static drop
     - 1.32%
     - 1.50% (10.5 mV)
     - 1.51% (10.6 mV)
   * - Router faults
     - 0
     - 4
     - 0
   * - Cells after synthesis; routed
     - 61,660; 72,435
     - 66,702; 78,971
     - 66,702; 79,258
   * - Wire length
     - 782,209 um
     - 1,042,285 um
     - 1,118,953 um
   * - drc: judged markers, stock markers (135 of 672 windows)
     - 0, 181,705
     - 0, 244,125
     - 0, 244,404
   * - Coverage; mutants
     - 99.9%, 99.4%; 29 of 30, 18 of 20
     - 100%, 99.6%; 29 of 30, 18 of 20
     - 100%, 99.6%; 29 of 30, 18 of 20

The own checks passed on the routed layout: the floorplan check with the
new macro spacing rule (gaps 0.000 and 0.720 um), the spare check (46
groups, worst register 55.9 um, worst control register 19.98 um against
22 um) and its negative, the reset gates (+41.6 ps setup, +7.0 ps hold),
the pins against release 1.2 in place mode, the feed points at 2.1's
places, the SLVT share (3.3%), the GDS layers, and the scan shift and
four-state reset runs on the routed netlist.

What went unchecked
-------------------

- The drc check sampled 135 of the die's 672 windows, as in every run, and
  the memories are black boxes in the GDS, so the abutted seam is judged
  by the router and the floorplan check, not by the deck.
- The stability bar and the lanes' region stay pending (R37, R38).

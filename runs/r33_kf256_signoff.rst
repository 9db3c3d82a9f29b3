R33: first clean-checkout sign-off of feu_kf256
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 25cdf1c
with an empty build folder. It ended with exit 2 after 51.3 minutes. The
sign-off itself passed, but three of our own checks failed, so this run does
not sign the part off and its figures were not committed to
``runs/signoff.csv``. The layout is that of R32 pass B.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=66702 die_area_um2=64497 cell_area_um2=13605 wire_length_um=1.0442e+06 power_mw=47.191
            setup_slack_ns=0.045451 hold_slack_ns=0.005439 factor_lane_cycles=1278
   SIGNOFF PASS feu_kf256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks that failed:

.. code-block:: text

   FAIL  channel densities u_acc 51%, u_acc 37%, u_factor_buf 35%, u_factor_buf 32%, u_pose_store 30%;
         kept-out channels at most 30%
   FAIL  reach: 75 of 18015 registers beyond 60.0 um of a kind, worst 64.881 um
         (aoi21, u_front.g_register[8].word[7]$_DFF_P_ to spare_g007_aoi21_0)
   FAIL routed_group_removed: the routed layout fails the check, so a spoilt copy shows nothing

The third failure follows from the second, because the spare check's
negative needs a routed layout that passes. Since ``own-checks`` stopped on
these, the gate-level simulations of the routed netlist did not run. Pins,
feed points, reset gates, GDS layers and the final cell checks passed.

Causes
------

The factor buffer's channel held the operand register file (21% and 28% of
the two halves) and, in the north half, the pose store's write stage (7%),
against a keep-out of 20%. The spare groups could not reach the front end's
registers at the south end of the pose store's channel, which is 84 um long
and closed to groups. Both fixes are in ``doc/plan.rst`` (Release 4.0,
Floorplan and Spares) and in R35.

The clock figures are those of R32 pass B: the core tree 40.9 ps past its
mean at SS and 35.1 ps at FF against 30 ps, the lite tree 11.4 ps from the
core mean against 10 ps, and the SRAM lead 17.5 to 74.5 ps.

R34: clean-checkout sign-off of feu_compact on the two-part main
================================================================

``make PART=compact signoff SIGNOFF_ARGS=--record`` ran from a clean clone
of cc4b08d, the main that builds both parts, with an empty build folder. It
ended with exit 0 after 45.5 minutes: SIGNOFF PASS for ``feu_compact`` (28
checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable), the die and power goals included, with every own check
passing. The FAIL lines in the log are the spoilt copies of the own checks'
negative tests, which must fail.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=61660 die_area_um2=49381 cell_area_um2=12151 wire_length_um=7.8221e+05 power_mw=44.489
            setup_slack_ns=0.040446 hold_slack_ns=0.010667 factor_lane_cycles=1278
   SIGNOFF PASS feu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed DEF and the GDS are byte for byte those of R28:

.. code-block:: text

   6eff7e7b9989cc98d9b619ee2b3ebe6be5e96262861540fa5ccd958f59757033  build/pnr/final.def
   0eef93c6fdfc855a7de309d5ab9b1a4c68d52063f9fc11ffdd78889ccb275593  build/gds/feu.gds

So every figure equals R28's, and the record left ``runs/signoff.csv``
unchanged. The 256-keyframe part's RTL, settings and flow switches added
since release 3.0 leave the compact part's netlist and layout as they were.

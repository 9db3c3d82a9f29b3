R23: make signoff of d24887e, the first whole sign-off of release 2.1
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of d24887e, with an
empty build folder, ended with exit 0 after 36.9 minutes: SIGNOFF PASS for
``feu_900`` (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record not applicable) with every own check passing.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed (29 of 30, 18 of 20 in control)
   PASS  gatesim      24 of 24 items passed, 1365 s
   PASS  drc          3 of 3 items passed, 1716 s
   figures: synth_cells=61660 cell_area_um2=12305 wire_length_um=7.8407e+05 power_mw=44.734
            setup_slack_ns=0.046683 hold_slack_ns=0.009002
   SIGNOFF PASS feu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS was +46.7 ps and hold at FF +9.0 ps in both modes, power
44.73 mW and the drop 1.08%. The layout was not taken further, because
the flow's clock report showed the core tree out of the plan's budget: at
SS the registers arrived at 313.6 to 375.8 ps about a mean of 335.0 ps, 40.8
ps after the mean at the latest, and one SRAM (``u_factor_1``) only 13.3 ps
ahead of it. The late registers were five gated banks whose gates already
drove their leaf buffers, behind ICGx1 (the inbound port's last head and
spare entries at +36.9 and +40.7 ps, four of the front end's register words
and the SFU's exponent stage at about +30 ps), and the factor buffer's slot
pointers on small leaves deep in the tree at +30.5 ps. The tree stage now
sizes such gates as well, lets a late leaf of the ungated tree climb a level,
and aims the SRAMs 45 ps ahead of its estimated mean (6243f99). That tree
then showed scan_en's paths to the SE pins of the inbound port's last head
bank 8.4 ps short of hold at FF in shift mode, a path that no repair had
seen, and the global route stage now repairs shift-mode hold too
(ec80d8c). R24 is the sign-off of that layout.

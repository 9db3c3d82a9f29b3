R36: release run and hand-off views of release 4.0
==================================================

Both ran in the clean clone of R35 on R35's layout, at 83620f5, which
records R35's figures in ``runs/signoff.csv`` and changes nothing else.

Release run
-----------

``signoff run signoff/feu_kf256.toml --release -j 8 --out
build/kf256/signoff/release_4_0`` ended with exit 0 after 40.8 minutes,
with nothing open.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=66702 die_area_um2=64497 cell_area_um2=13285 wire_length_um=1.0423e+06 power_mw=46.009
            setup_slack_ns=0.032826 hold_slack_ns=0.009173
   SIGNOFF PASS feu_kf256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The drc check drew the same 135 of the die's 672 windows as R35: 0 markers
judged, 244,125 in the 14 rules that stock blocks break too.

Hand-off views
--------------

``make views`` built the set from R35's final database into
``build/kf256/views`` and checked it, exit 0 after 6.4 minutes. The
integration tables ``doc/integration_tables_kf256.rst`` were first written
in the same clone by ``scripts/integration_tables.py --out`` from R35's DEF,
feed points and sign-off report, and the check then found them equal to
what those inputs give.

.. code-block:: text

   check_views lef: 379 pins west, 267 south, 2 supply pins, blockages on M1-M7, nothing over the notch
   check_views arcs feu_ss.lib: 2572 port arcs agree with the netlist within 2 ps or 0.5%
   integration_tables: doc/integration_tables_kf256.rst matches the inputs
   PASS: outline 311.04 x 207.36 um, 646 signal pins, 2 supply pins and 14 blockage rectangles equal the reference

The largest difference between a model arc and the netlist is 1.14 ps, on
the early clock to output arc of ``m_axis_tdata[47]`` at SS, in both modes.
The abstract check rebuilt release 2.1's LEF from c38f88e with 2.1's own
makefile. The 22 spoilt cases of the view checks and the 2 of the abstract
comparison failed as they must.

The port arcs against 2.1's models (``scripts/compare_models.py`` at SS,
2.1's func models rebuilt from c38f88e) are in ``doc/integration.rst``,
Release 4.0. The largest move is ``m_axis_tdata``'s clock to output, up to
865 ps against 551 ps, with 120 ps of the port budget left at sign-off.

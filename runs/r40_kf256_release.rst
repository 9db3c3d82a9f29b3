R40: release 4.1 run, hand-off views and the rebuilds of 3.0 and 4.0
=====================================================================

Release run
-----------

``signoff run signoff/feu_kf256.toml --release -j 8`` ran in R39's clone,
brought to a8737e9 (the docs and the pending list of release 4.1; no layout
input changed), on R39's layout. It ended with exit 0 after about 41
minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2062 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS feu_kf256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars held with nothing open: every figure of
``runs/signoff.csv`` was measured again within its tolerance, and no check
was left out. Its figures are R39's (setup +29.6 ps, hold +7.1 ps, power
46.04 mW, drop 1.51%, 0 judged drc markers on 135 of 672 windows).

Hand-off views
--------------

``make PART=kf256 views`` in the same clone built the set from R39's
database and passed every check. The integration tables
``doc/integration_tables_kf256.rst`` were first written again by
``scripts/integration_tables.py --out`` from R39's DEF, feed points and
sign-off report (the power and drop figures moved by up to 0.05 mW and
0.01 points), and the check then found them equal to what those inputs give.

.. code-block:: text

   check_views arcs feu_ss.lib: 2572 port arcs agree with the netlist within 2 ps or 0.5%
   check_views arcs feu_shift_ss.lib: 2580 port arcs agree with the netlist within 2 ps or 0.5%
   PASS: outline 311.04 x 207.36 um, 646 signal pins, 2 supply pins and 14 blockage rectangles equal the reference

The largest difference between a model arc and the netlist is 1.06 ps, on
the early clock to output arc of ``m_axis_tdata[224]`` at SS, in both
modes. The abstract is unchanged for the top: ``make abstract-check-2-1``
found its outline, notch, pins, supply straps and blockages equal to release
2.1's, as 4.0's were. The 22 spoilt cases of the view checks and the 2 of
the abstract comparison failed as they must.

Against 4.0's func models at SS (``scripts/compare_models.py``), the clock
to output arcs moved by -231.5 to +198.5 ps (mean -25.1 ps), setup arcs by
-121.4 to +236.3 ps and hold arcs by -208.5 to +103.1 ps; the table is in
``doc/integration.rst``, Release 4.1. ``m_axis_tdata`` leaves up to 826.6 ps
after the clock edge (4.0: 865.0 ps).

Rebuilds
--------

Main's compact part. ``make PART=compact gds`` from a clean clone of
a8737e9 gave R28's DEF and GDS byte for byte, so release 3.0's sign-off
(R28, R34) stands on this main:

.. code-block:: text

   a32a13ed7b7edf8ebdc49cf76cdb717680745b8407efc17404918843593f508c  build/pnr/placed.def
   6eff7e7b9989cc98d9b619ee2b3ebe6be5e96262861540fa5ccd958f59757033  build/pnr/final.def
   0eef93c6fdfc855a7de309d5ab9b1a4c68d52063f9fc11ffdd78889ccb275593  build/gds/feu.gds

Every commit of this release that touched the layout scripts ran
``make compact-place-check`` before it landed and got R28's placed DEF
(``a32a13ed...``); a wrong checksum given on the command line makes the
check fail.

Release 4.0. ``make PART=kf256 gds`` from a clean clone of 1ad92f1, the last
commit of release 4.0, gave R35's DEF and GDS byte for byte:

.. code-block:: text

   118468a74be5a67026ba9406290f65255a8393eff71f3b6afd1b583e4fb79790  build/kf256/pnr/final.def
   56ada273c548d5b85d47df215c643a7fc39e7ca1818c56f25e63d984ae468480  build/kf256/gds/feu.gds

Release 4.1's own layout, for the releases table:

.. code-block:: text

   752511fa46578a5ca8c4739b54f6905fca50e056f3ba7c164eee1a70b46b6cff  build/kf256/pnr/final.def
   2c190a41963473acfbc6c90ee086854d90b760f604e36d68d8aa2a8442600f67  build/kf256/gds/feu.gds

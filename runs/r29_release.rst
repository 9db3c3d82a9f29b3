R29: release run, hand-off views and full-rate power of release 3.0
===================================================================

All three ran in the clean clone of R28 on R28's layout. The release run
and the full-rate power started at 5f56594, which records R28's figures;
the views ran at 5f56594 first and again at 26d1136, which mends one of
their negative cases. Neither commit changes the layout.

Release run
-----------

``signoff run signoff/feu_compact.toml --release --out
build/signoff/release_3_0`` ended with exit 0 after 31.0
minutes, with nothing open.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: die_area_um2=49381 power_mw=44.489 setup_slack_ns=0.040446 hold_slack_ns=0.010667 factor_lane_cycles=1278
   SIGNOFF PASS feu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The drc check drew the same 107 of the die's 532 windows as R28: 0 markers
judged, 181,705 in the 14 rules that stock blocks break too.

Power at the full factor rate
-----------------------------

``signoff run signoff/feu_compact_full_rate.toml --only power --out
build/signoff/full_rate_3_0`` counted the activity from 6,165 to 15,640 ns
of the workload run, twenty factor periods with no pose load or drain:
45.72 mW (registers 7.25, clock network 3.97, logic 7.87 mW), against
44.49 mW over the whole run (2.1: 45.97 mW).

Hand-off views
--------------

``make views`` built the set from R28's final database and checked it; the
first run stopped in its negative cases, where the spoilt integration
tables of 2.1 replaced a feed point coordinate (5.520 um) that the compact
grid no longer has, so the case failed on its own guard that the spoil
applied. 26d1136 moves the first coordinate of the feed point table
instead, and ``make views`` then ended with exit 0:

.. code-block:: text

   check_views lef: build/views/lef/feu.lef: 379 pins west, 267 south, 2 supply pins, blockages on M1-M7, nothing over the notch (177.12, 108) to (272.16, 181.44)
   check_views sdc: 4 files hold plain constraints only, with no file, variable or library named
   check_views arcs feu_ss.lib: 2572 port arcs agree with the netlist within 2 ps or 0.5%
   check_views arcs feu_shift_ss.lib: PASS
   integration_tables: doc/integration_tables.rst matches the inputs
   26 passed, 0 failed

Every port arc of the six models agrees with the netlist within 2 ps or
0.5%. The largest difference is on ``scan_out[0]``'s clock to output arc
at SS: 530.88 ps in the model against 533.18 ps in the netlist (-2.30 ps,
0.43%), inside the check's 0.5%.

Against 2.1's models (R25) at SS in func: clock to output arcs moved by
-68.6 to +163.0 ps (mean +5.4), setup arcs by -102.1 to +63.4 ps (mean
-14.6), hold arcs by -31.1 to +29.9 ps (mean +2.8), the reset gates'
combinational arcs by -8.8 to +3.6 ps, and the scan ports' arcs by up to
243 ps with the new chains. ``m_axis_tdata[143]`` leaves 684 ps after the
clock edge at the port (2.1's worst outbound bit: 551 ps); its FIFO
register reaches the pin through three INVx1 repeaters, and the port keeps
250 ps of its budget.

Local CI
--------

``bash .ci/run`` in a clean clone of 26d1136 with an empty HOME ended with
exit 0 after 26.3 minutes, on a machine shared with the release run. Its
routed DEF equals R28's (sha256 ``6eff7e7b9989cc98d9b619ee2b3ebe6be5e96262861540fa5ccd958f59757033``;
R28's GDS ``0eef93c6fdfc855a7de309d5ab9b1a4c68d52063f9fc11ffdd78889ccb275593``).
A second local CI in a clean clone of c5fcb27, after the records of R28 and
R29, ended with exit 0 after 25.6 minutes, again with R28's DEF.

Not run: no chip top on the views; the tester's patterns were not
regenerated.

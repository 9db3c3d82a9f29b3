R17: release run of 2.0 and its hand-off views
==============================================

The release ran in the clean clone of R16, moved on to commit b7f8309 (its
commits after b7bd99d record R16's figures, add the integration tables,
pictures and records, and change documents only). ``make -k own-checks``
rebuilt nothing (every stage stamp unchanged) and passed in 219 s. Then
``signoff run signoff/feu_900.toml --release -j 8 --out
build/signoff/release_2_0`` judged R16's layout under the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 747 s
   PASS  slack        36 of 36 items passed, 752 s
   PASS  bench        16 of 16 items passed, 851 s
   PASS  drc          3 of 3 items passed, 1987 s
   PASS  mutants      2 of 2 items passed, 2122 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS feu_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release exit 0 after 2146 s

Its figures equal R16's (setup +40.3 ps at SS, hold +9.5 ps at FF, 73.563
mW, 62,671 cells after synthesis). The drc check judged 0 markers and left
240,921 in the 14 rules that stock blocks break too, on 135 of 672 windows.

Hand-off views
--------------

``make views`` in the same clone wrote the whole set from R16's database in
133 s. The LEF check and the SDC check passed, and the integration tables
equal what R16's DEF, feed points and sign-off report give. The model check
failed:

.. code-block:: text

   check_views arcs feu_ss.lib: combinational  largest difference -4.20 ps (combinational s_axis_tready rst_n rise late)
   check_views arcs feu_ss.lib: output early   largest difference -7.20 ps (rising_edge scan_out[5] core_clk rise early)
   check_views arcs feu_ss.lib: output late    largest difference -7.05 ps (rising_edge scan_out[5] core_clk rise late)
   check_views arcs feu_ss.lib: setup          largest difference +6.14 ps (setup_rising lite_rst_n lite_clk fall late)
   check_views arcs feu_ss.lib: FAIL (17 errors)

At SS and TT 17 arcs of the func models and 19 of the shift models are
outside 2 ps and 0.5%, at FF 5 and 7. ``make views-negative`` then failed
its one clean case (the same check) and passed its 25 spoilt cases, each of
which failed as it must. So the hand-off set of 2.0 is built but not
checked, and it is not handed off.

Cause
~~~~~

The failing arcs lie on five ports. The output buffers of
``s_axis_tready``, ``m_axis_tvalid`` and ``scan_out[5]`` stand 12.8, 10.4
and 21.4 um from their pins (the others about 2.5 um), and the timing
model leaves the port net's wire out, so its clock to output and
combinational arcs come out faster than the netlist's. Four inbound data
nets (``s_axis_tdata[28..31]``) had been rebuffered at their ports by the
setup repair, 18 to 78 um from the pins, and one carries a hold buffer, but
their arcs stayed within the tolerance. The setup arc of ``lite_rst_n`` is
6.1 ps larger in the model than in the netlist, for a reason not yet
found.

A trial after the release run placed every port buffer at its pin, FIRM,
with the port net held. The models' output and combinational arcs then came
within 0.8 ps of the netlist, but two reset arcs stayed apart (the setup
arc of ``lite_rst_n``, +6.0 ps, and the hold arc of ``rst_n``, +5.5 ps, at
SS), and the hold repair put a buffer on ``rst_n``'s gate branch, between
the gate and the held output net, which the reset gate check failed. The
trial was not committed. The reset ports need their own treatment before
the port buffers can be held.

What was not run
----------------

No chip top was built on the views. The trial layout was not signed off.

CI
--

``bash .ci/run`` from a clean clone of e3efcc0 with an empty HOME ended with
exit 0 after 1,155 s, and the routed DEF it built equals R16's (sha256
6505c5d0...).

R20: release run of 2.0 on R19's layout and its hand-off views
===============================================================

The release ran in the clean clone of R19, moved on to commit 8657419 (its
one commit after 2eb2389 records R19's figures in ``runs/signoff.csv``).
``signoff run signoff/feu_900.toml --release -j 8 --out
build/signoff/release_2_0`` judged R19's layout under the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 501 s
   PASS  electrical   13 of 13 items passed, 570 s
   PASS  slack        36 of 36 items passed, 575 s
   PASS  drc          3 of 3 items passed, 1766 s
   PASS  mutants      2 of 2 items passed, 1889 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS feu_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release exit 0 after 1911 s

Its figures equal R19's (setup +29.5 ps at SS, hold +10.0 ps at FF,
73.561 mW, 62,671 cells after synthesis). The drc check judged 0 markers and
left 241,501 in the 14 rules that stock blocks break too, on 135 of 672
windows. Nothing is open at the release bars; the pending list holds the
project's own rows of 1.x (the mutant survivors and the drain wait arm).

Hand-off views
--------------

``make views`` in the same clone wrote the whole set from R19's database in
76 s. The LEF check and the SDC check passed. The model check failed on one
arc of each SS and TT model:

.. code-block:: text

   check_views arcs feu_ss.lib: combinational  largest difference -0.36 ps (combinational s_axil_wready lite_rst_n rise early)
   check_views arcs feu_ss.lib: hold           largest difference +0.41 ps (hold_rising rst_n core_clk fall early)
   check_views arcs feu_ss.lib: output early   largest difference -0.96 ps (rising_edge m_axis_tdata[85] core_clk rise early)
   check_views arcs feu_ss.lib: output late    largest difference +0.85 ps (rising_edge scan_out[0] core_clk fall late)
   check_views arcs feu_ss.lib: setup          largest difference +4.75 ps (setup_rising lite_rst_n lite_clk fall late)
   check_views arcs feu_ss.lib: FAIL (1 errors)

``make views`` stops at the first model that fails, so the other five were
checked by the same script one by one: ``feu_tt.lib`` and
``feu_shift_tt.lib`` fail on the same arc (model 187.66 ps, netlist
185.13 ps), ``feu_shift_ss.lib`` fails on it at SS (308.44 against
303.94 ps), and ``feu_ff.lib`` (2,572 arcs) and ``feu_shift_ff.lib``
(2,580 arcs) pass. The integration tables, checked by their script on their
own, equal what R19's DEF, feed points and sign-off report give.
``make views-negative`` then failed its one clean arcs case (the same
check) and passed its 25 spoilt cases, each of which failed as it must.

On R16's layout (R17) 17 arcs at SS had failed, by up to 7.2 ps, on three
outputs whose buffers stood away from their pins. With every port buffer at
its pin those arcs now agree within 1 ps. The remaining arc asks for more
setup than the netlist does. Run R18 traced it to the layout tool's model
writer, which takes one cell arc on the reset's path into the error-count
copies 9.5 ps slower than the same tool's timer. This is the third attempt
at the model check (R16's layout, the trial with the port buffers held, and
this layout), so the item stays open with this figure and cause, and 2.0 is
released from this layout with it listed (README).

Models against release 1.2
--------------------------

At SS, against 1.2's func models, the functional ports' clock to output
arcs moved by -147.1 to +52.8 ps (mean -56.9 ps), their setup arcs by
-125.3 to +80.3 ps, their hold arcs by -93.5 to +1.8 ps and the reset gates'
combinational arcs by -59.4 to -5.8 ps; the scan ports' arcs by up to
204 ps. At FF the moves are about half as large.

What was not run
----------------

No chip top was built on the views.

CI
--

``bash .ci/run`` from a clean clone of c42cfff with an empty HOME ended
with exit 0 after 1,119 s; the routed DEF it built equals R19's (sha256
``82c6cba5...``).

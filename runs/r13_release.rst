R13: release 1.2
================

The release ran in the clean clone of R12. The clone moved on to commit
d71d206 (its commits after 6615677 add the change's equivalence, slack and
path targets, record the figures of R12 and change documents), and
``make eco-layout eco-checks`` rebuilt nothing of either layout (every stage
stamp unchanged; the base checksums passed again), then ran the change's
own checks in 236 s, all passing, now with ``make eco-eq`` (the change's
netlist equal to the patched RTL, exit 0) and ``make eco-timing``.
``signoff run signoff/feu_eco.toml --release -j 8 --out
build/signoff/release_1_2`` judged the GDS and netlist of R12 under the
release bars and ended in SIGNOFF PASS with 30 checks passed and nothing
open after 1,683 s. The clone then moved on to commit 963bf3c, and
``make eco-views eco-timing eco-paths`` wrote and checked the hand-off set of
1.2 from the change's database. Figures that include the SRAMs rest on
their typical-only view and are estimates.

Release run
-----------

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 226 s
   PASS  slack        36 of 36 items passed, 493 s
   PASS  equiv        6 of 6 items passed, 675 s
   PASS  rtl          7 of 7 items passed, 1373 s
   PASS  mutants      2 of 2 items passed, 1660 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS feu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release exit 0 after 1683 s

The frozen check: base layers, pins, pin order, outline and the layers M5,
V5, M6, V6, M7 and V4 without a change, 0 cells added, removed, resized or
moved, 50 nets rerouted. The drc check judged 0 markers and left 238,810
markers in the 14 rules that stock blocks break too (R10: 238,804), on 135
of the die's 672 windows.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - Check in ``make eco-views``
     - Result
   * - GDS layer check
     - PASS, nothing on V7, M8 or above
   * - Abstract against the routed DEF
     - 379 pins west, 267 south, VDD and VSS on M7, blockages on M1 to M7,
       nothing over the notch
   * - Standalone SDC, func and shift, and the two model SDCs
     - plain constraints only, no file, variable or library named
   * - Port arcs of the func models against the routed netlist
     - 2,572 arcs at each of SS, TT and FF within 2 ps or 0.5%
   * - Port arcs of the shift models against the routed netlist in shift
     - 2,580 arcs at each corner, with the scan ports' arcs required
   * - Spare check of the routed DEF with the map
     - all checks pass; the group table counts the 1,381 unused spares
   * - Spoilt copies (``tests/cases/test_view_checks.py``)
     - 26 passed, each bad input failing its check
   * - Generated tables (``doc/integration_tables_1_2.rst``)
     - equal to the change's DEF, the feed points and the sign-off report
       of R12

The model sessions gave setup and hold WNS of +37.8 and +17.9 ps at SS,
+124.4 and +8.7 ps at TT, and +156.9 and +2.4 ps at FF in func mode (1.1:
+2.3 ps at FF, on ``s_axil_rready``). Beside the 1.1 models, the setup arc
of ``lite_rst_n`` grew by 27.8 ps at SS and 12.5 ps at FF, since that reset
now also reaches the new registers; every other port arc moved by at most
4.0 ps at SS and 2.6 ps at FF.

Slack at the change
-------------------

``make eco-timing`` (one corner a session, worst path through each pin):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup, func, SS (ps)
     - Hold, FF (ps)
   * - ``buffer_full_seen`` D (``spare_g056_flop_0``)
     - +896.6
     - +28.3
   * - ``irq_status[3]`` D (``spare_g056_flop_1``)
     - +786.6
     - +62.7
   * - ``irq_enable[3]`` D (``spare_g054_flop_0``)
     - +1263.8
     - +45.3
   * - scan inputs of the three, and of ``packet_error_copy[11]``
     - +2311 or more
     - +28.5 to +33.2
   * - input B of the irq reset gate (``u_csr._2981_``)
     - +452.4
     - +87.0
   * - ``s_axil_rdata[3]``, ``[24]``, ``[25]`` D
     - +714.6, +783.6, +822.2
     - +52.1, +61.7, +47.5

The three worst paths of each mode (``make eco-paths``) are those of R12.

CI
--

``.ci/run`` from a clean clone of commit 963bf3c with an empty HOME ended
with exit 0 after 1,088 s, ``make ci-eco`` included (the patched copy, its
sign-off bench, the twelve patched bench runs and the negative run on the
1.1 register file, the change on the routed 1.1 layout with the base
checksums passing, its netlist, cones and spare check).

Not run
-------

One further drc draw on the 1.2 GDS (``--only drc --seed 21``, its own
output folder) judged 0 markers on another 135 windows and left 239,496 in
the stock rules, in 1,060 s. Which windows either draw held is not
reported, so the windows over the change (about x 2 to 25 um, y 145 to
180 um) may have been left out; the router's check of the whole spliced
layout found 0 violations there. The views have not been used in a chip
top.

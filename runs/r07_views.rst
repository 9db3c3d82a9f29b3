R07: first hand-off view set
============================

``make views`` ran on the final database of R05 (layout of commit b6d9dc5)
and wrote the hand-off set into ``build/views``: GDS, abstract LEF, routed
netlists, SPEF and a timing model at SS, TT and FF, and the func and shift
SDC. The whole run took 48 s. ``make gds`` found every stage stamp
unchanged and only ran the layer check. The three corner sessions and the
three port timing sessions ran three at a time with 4 threads each. Timing
figures that include the SRAMs rest on their typical-only view and are
estimates. No port arc passes through an SRAM.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - GDS layer check
     - PASS, nothing on V7, M8 or above
   * - Abstract
     - 379 pins west, 267 south, VDD and VSS on M7, blockages on M1 to M7
       over the L only, nothing over the notch (202.176, 125.28) to
       (311.04, 207.36)
   * - Standalone SDC
     - func and shift, plain constraints, budgets against a register clock
       pin of the netlist
   * - Model sessions, worst setup and hold
     - SS +33.0 and +20.1 ps, TT +127.6 and +11.0 ps, FF +159.8 and +2.3 ps
   * - Port arcs, each corner
     - 2,572 agree with the netlist within 2 ps or 0.5%
   * - Negative runs
     - 13 passed, 0 failed

Excerpt of the check at SS:

.. code-block:: text

   check_views arcs feu_ss.lib: hold           largest difference -0.01 ps (hold_rising s_axil_bready lite_clk rise early)
   check_views arcs feu_ss.lib: output early   largest difference -1.58 ps (rising_edge m_axis_tdata[117] core_clk rise early)
   check_views arcs feu_ss.lib: setup          largest difference +0.41 ps (setup_rising lite_rst_n lite_clk fall late)
   check_views arcs feu_ss.lib: core_clk max insertion 367.5 ps
   check_views arcs feu_ss.lib: 2572 port arcs agree with the netlist within 2 ps or 0.5%

The check was seen to fail on the model of another corner. The FF model
against the SS reports gave:

.. code-block:: text

   check_views arcs feu_ff.lib: hold_rising s_axil_araddr[2] lite_clk rise early: model 154.66 ps, netlist 246.03 ps
   check_views arcs feu_ff.lib: and 2508 more
   check_views arcs feu_ff.lib: FAIL (2538 errors)

``tests/cases/test_view_checks.py`` repeats that case in every ``make
views``, together with a missing arc, an unparsed report line, a missing
report, a blockage in the notch, a pin moved to M2, a ``source`` line and a
variable in the SDC, and a changed coordinate in the integration tables.

Delay arcs without derates
--------------------------

The first comparison had the setup and hold arcs within 0.4 ps, but the
clock-to-output arcs off by up to 35 ps. For ``irq`` at SS the netlist gives
534.6 ps late and 468.2 ps early at 4 fF, and the model 508.7 and 491.7 ps.
Those are the netlist's figures divided by 1.05 and 0.95. The models carry
the block's derates in their checks but not in their delay arcs, which is
what a top expects when it derates its cells, the block instance included.
The check now scales the delay arcs by the derates of the model
constraints, and the integration notes ask the top for the same 0.95 and
1.05.

.. list-table:: Largest difference, model minus netlist (ps)
   :header-rows: 1

   * - Arcs
     - SS, unscaled
     - SS, scaled
     - FF, unscaled
     - FF, scaled
   * - Clock to output, late
     - -35.2
     - -1.0
     - -19.0
     - -0.4
   * - Clock to output, early
     - +32.6
     - -1.6
     - +17.7
     - -0.7
   * - Reset to ready, late
     - -8.1
     - -1.1
     - -4.2
     - -0.6
   * - Arcs over the tolerance
     - 1,252
     - 0
     - 1,247
     - 0

Other findings
--------------

Without a driving cell on the clock ports the trees read about 21 ps shorter
than the flow's report (299.6 against 321.1 ps core mean at SS), which is
the BUFx4 that the flow counts at the port and that would otherwise be in
every arc. Without drivers on the inputs the worst hold slack at FF is
+2.3 ps at ``s_axil_wstrb[0]``, against +9.3 ps at sign-off.

The first port report started with a timing note printed during the first
timing update, and the check stopped on it as an unparsed line. The port
session now updates timing before it writes the reports.

Not checked
-----------

- The abstract was read back in OpenROAD (648 pins, 14 blockage
  rectangles) and the three models in OpenSTA, but no top was built on them.
- The LEF pins were checked against the DEF, not against the GDS.
- The three SPEF files hold the same parasitics, since ASAP7 has one set of
  extraction rules.
- There is no timing model of the shift mode.
- ``tech/layers.tcl`` and ``layers.mk`` name the folder that
  ``flow/tech.tcl`` wrote them in, not the view set.

R11: release 1.1
================

The release ran in the clean clone of R10, moved on to commit f5066f2, whose
flow, settings, constraints and RTL are those of 5db1c29 (the commits
between them change documents, the hold-buffer report's count and the
spare picture's text). ``make views`` rebuilt nothing of the layout (every
stage stamp unchanged) and wrote and checked the hand-off set in 100 s, and
``signoff run signoff/feu.toml --release -j 8 --out build/signoff/release``
then judged the same GDS and netlist under the release bars. It ended in
SIGNOFF PASS with 29 checks passed and nothing open after 1932 s. Figures that include the SRAMs rest on their
typical-only view and are estimates.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - Check in ``make views``
     - Result
   * - GDS layer check
     - PASS, nothing on V7, M8 or above
   * - Abstract against the routed DEF
     - 379 pins west, 267 south, VDD and VSS on M7, blockages on M1 to M7,
       nothing over the notch (202.176, 125.28) to (311.04, 207.36)
   * - Standalone SDC, func and shift, and the two model SDCs
     - plain constraints only, no file, variable or library named
   * - Port arcs of the func models against the routed netlist in func
     - 2,572 arcs at each of SS, TT and FF within 2 ps or 0.5%; largest
       differences at SS: +0.41 ps (setup), -0.01 ps (hold), -2.24 ps (clock
       to output, 0.5% of a 464 ps arc), -0.72 ps (reset to ready)
   * - Port arcs of the shift models against the routed netlist in shift
     - 2,580 arcs at each corner (the func arcs and the setup and hold of
       ``scan_en``), within 2 ps or 0.5%, with setup and hold on every
       ``scan_in`` and clock to output on every ``scan_out``
   * - Spare check of the routed DEF (``spares/feu_spares.csv``)
     - all six rules pass, 61 groups
   * - Spoilt copies (``tests/cases/test_view_checks.py``)
     - 23 passed, each bad input failing its check: among them the func
       model checked as shift, a shift model of another corner, models and
       netlist reports without the scan ports' arcs, and SDC files that
       name the SS, the FF or the SRAM library
   * - Generated tables of the integration notes
     - equal to the DEF, the feed points and the sign-off report of R10

The model sessions, one mode and corner each with ideal drivers, gave setup
and hold WNS of +37.8 and +18.1 ps at SS, +124.4 and +8.6 ps at TT, and
+157.0 and +2.3 ps at FF in func mode; in shift mode hold is the same and
setup is +4.58, +4.72 and +4.79 ns. The +2.3 ps at FF is ``s_axil_rready``,
a port path that the top must time on its own driver
(``doc/integration.rst``).

Release run
-----------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 353 s
   PASS  equiv        6 of 6 items passed, 601 s
   PASS  power        4 of 4 items passed, 1155 s
   PASS  clocks       16 of 16 items passed, 1246 s
   PASS  rtl          7 of 7 items passed, 1268 s
           note: not a full proof: 262 of 52472 compare points rest on 20000 random cycles (u_acc.drain_slice_valid[0], u_acc.drain_slice_valid[2], u_acc.drain_slice_valid[3] and 259 more)
   PASS  gatesim      24 of 24 items passed, 1303 s
   PASS  routing      6 of 6 items passed, 1370 s
   PASS  ir           2 of 2 items passed, 1469 s
   PASS  drc          3 of 3 items passed, 1797 s
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1909 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS feu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of R10 (``runs/signoff.csv``, which the record check
compared): setup +52.8 ps and hold +8.6 ps, 68.3 mW, drop 1.80%, clock
latency 373 ps, skew 55.8 ps, 72,814 cells with 1,403 spares, 759,684 um of
wire, die 64,497 um2, 0 DRC markers judged and 238,804 stock markers.
``signoff/pending`` holds only the project's own rows, and nothing of the
sign-off is open.

DRC on further windows
----------------------

After the release run the drc check ran three more times on the same GDS in
the same clone, each ``signoff run signoff/feu.toml --only drc --seed N -j 2``
with an output folder of its own, the three side by side:

.. list-table::
   :header-rows: 1

   * - Draw
     - Output folder
     - Windows
     - Markers judged
     - Stock markers
     - Time
   * - default (R10 and the release run)
     - ``build/signoff/release``
     - 135 of 672
     - 0
     - 238,804
     - 1797 s into the run
   * - ``--seed 11``
     - ``build/signoff/drc_seed11``
     - 135 of 672
     - 0
     - 241,175
     - 2663 s
   * - ``--seed 12``
     - ``build/signoff/drc_seed12``
     - 135 of 672
     - 0
     - 242,863
     - 2670 s
   * - ``--seed 13``
     - ``build/signoff/drc_seed13``
     - 135 of 672
     - 0
     - 250,599
     - 2823 s

Each passed its three items. The check does not report which windows it
drew, so the share of the die that the four draws cover together is not
known; it is at most 540 of 672 windows.

Not run or not covered
----------------------

- Not applicable in the run: frozen (nothing is frozen), antenna (the kit
  has no antenna rules), rebuilt (no committed view), levels (no hardened
  block inside), faults (none listed).
- The drc check covers 135 of 672 windows in this run, the same draw as R10,
  and three further draws above; the windows that no draw took are
  unchecked.
- The rtl check's proof leaves 262 of 52,472 compare points to 20,000 random
  cycles.
- No metal-only fix has been made on the spares, and no chip top was built
  on the views. The models' delay arcs carry no derate (the top applies
  0.95 and 1.05).
- Mutants 7, 93, 97, 106 and 110 survive and the drain wait arm is
  uncovered, for the reasons in R06; ``signoff/pending`` lists them as the
  project's own rows.

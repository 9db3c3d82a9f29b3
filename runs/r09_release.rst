R09: release 1.0
================

The release ran in the clean clone of R08, moved on to commit 05220dc, whose
flow, constraints and RTL are those of 854e979: ``make views`` rebuilt
nothing of the layout (every stage stamp unchanged) and wrote the hand-off set
in 57 s, and ``signoff run signoff/feu.toml --release -j 8 --out
build/signoff/release`` then judged the same GDS and netlist under the
release bars. It ended in SIGNOFF PASS with 29 checks passed and nothing
open, after 1568 s. Figures that include the SRAMs rest on their typical-only
view and are estimates.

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
   * - Standalone SDC, func and shift
     - plain constraints only, no file or variable named
   * - Port arcs of each model against the routed netlist
     - 2,572 arcs at each of SS, TT and FF within 2 ps or 0.5%; largest
       differences +0.41 ps (setup), -0.01 ps (hold), -1.58 ps (clock to
       output), -0.47 ps (reset to ready), all at SS
   * - Spoilt copies (``tests/cases/test_view_checks.py``)
     - 13 passed, each bad input failing its check
   * - Generated tables of the integration notes
     - equal to the DEF and the feed points

The model sessions, one corner each with ideal drivers, gave setup and hold
WNS of +35.0 and +23.4 ps at SS, +146.1 and +10.0 ps at TT, and +173.9 and
+2.0 ps at FF. The +2.0 ps is ``s_axil_wstrb[0]``, a port path that the
top must time on its own driver (``doc/integration.rst``).

Release run
-----------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  slack        36 of 36 items passed, 591 s
   PASS  power        4 of 4 items passed, 867 s
   PASS  rtl          7 of 7 items passed, 906 s
           note: not a full proof: 242 of 52472 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1071 s
   PASS  gatesim      24 of 24 items passed, 1133 s
   PASS  routing      6 of 6 items passed, 1169 s
   PASS  clocks       16 of 16 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1439 s
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1549 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS feu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of R08 (``runs/signoff.csv``, which the record check
compared): setup +43.0 ps and hold +9.1 ps, 67.7 mW, drop 1.80%, clock
latency 321 ps, skew 47.5 ps, 71,362 cells, 755,809 um of wire, die
64,497 um2.

Not run or not covered
----------------------

- Not applicable in the run: frozen (nothing is frozen), antenna (the kit
  has no antenna rules), rebuilt (no committed view), levels (no hardened
  block inside), faults (none listed).
- The drc check covers 135 of 672 windows in this run; R08 records three
  more draws.
- The rtl check's proof leaves 242 of 52,472 compare points to 20,000 random
  cycles.
- No chip top was built on the views. The timing models cover the func mode
  only, and their delay arcs carry no derate (the top applies 0.95 and 1.05).
- Mutants 7, 93, 97, 106 and 110 survive and the drain wait arm is
  uncovered, for the reasons in R06; ``signoff/pending`` lists them as the
  project's own rows.

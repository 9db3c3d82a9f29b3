R05: first full pass to GDS and the whole sign-off run
=====================================================

The placed design of R02 was taken through the electrical repair, both clock
trees, global and detailed routing, a routing ECO, extraction and the GDS
merge, and ``make signoff SIGNOFF_ARGS=--record`` ran the whole sign-off in
both modes (func, shift) at the slow and fast corners. Layout figures are
from commit b6d9dc5 (the flow). The filler list was rewritten on one line in
the next commit, and a rebuild from that commit gave a byte-identical DEF
and GDS. All timing that includes the SRAMs rests on their
typical-only view and is an estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Seconds (8 threads)
   * - repaired
     - port buffers, slew, load and fan-out repair under the shift constraints, which give ``scan_en`` its buffer tree
     - 6
   * - cts
     - both trees, SRAM clock pins on the register tree, lite tree balanced, setup and hold repair at both corners
     - 77
   * - grt
     - global routing on M2-M7 with the SRAM pin-face strips, repair on the routes
     - 30
   * - routed
     - decaps and fillers, detailed routing
     - 30
   * - route_eco
     - routes the nets of any remaining router violation again (none in this run)
     - 8
   * - final
     - routed DEF and netlist, extraction, timing, clock report
     - 18

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (extracted)
     - Sign-off
   * - Setup WNS, slow corner
     - +33.0 ps
     - +42.8 ps (func); +4.57 ns (shift)
   * - Hold WNS, fast corner
     - +9.2 ps
     - +9.3 ps (func and shift)
   * - TNS
     - 0
     - 0
   * - Router violations
     - 0
     - routing passes
   * - Global routing overflow
     - 0 on the real tracks; 305 gcell edges over the adjusted capacity, all with free tracks
     -
   * - Standard cells (no fill, decap or taps)
     - 78,477, 12,531 um2
     -
   * - Utilization of the L core (cells, taps, macros)
     - 53.0%
     -
   * - SLVT share
     - 1.9% (limit 35%)
     -

Sign-off
--------

The whole run took 48.5 minutes with ``-j 8`` and ended in SIGNOFF PASS.
Excerpt of its summary (``build/signoff/feu``):

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
           note: 236575 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS feu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run: power 67.7 mW (47.8 of it in the SRAMs at 2.5 mW
each from the limits plus their Liberty), static drop 1.80% (12.6 mV), clock
latency 344 ps, clock skew 88 ps, port skew 60 ps, clock slew 27 ps, 89,134
timed endpoints. The SRAM figures rest on their typical-only view. The rtl
check proved all but 262 of 52,472 compare points and ran 20,000 random
cycles on those. ``make signoff`` itself exited 1 in this run, because the
floorplan check could not parse the filler list written as a loop; the list
is now one line and the check passes on the routed DEF, and the scan shift
and reset runs pass on the routed netlist.

Clock trees (``scripts/clock_report.tcl``, register clock pins, midway
between early and late):

.. list-table::
   :header-rows: 1

   * - Tree
     - Corner
     - Registers
     - Mean (ps)
     - Spread (ps)
   * - core_clk
     - slow
     - 16,282
     - 321.1
     - 197.6
   * - lite_clk
     - slow
     - 235
     - 344.9
     - 2.8
   * - core_clk
     - fast
     - 16,282
     - 187.4
     - 85.3
   * - lite_clk
     - fast
     - 235
     - 200.1
     - 1.9

The lite tree, which has 236 sinks, came out 230 ps shorter than the core
tree. Ten buffers at its root bring its mean to 23.8 ps (slow) and 12.7 ps
(fast) after the core tree's. The core tree's spread comes from registers
behind clock gates, which the tree reaches early; the sign-off's clocks
check, which holds the port registers to 30 ps of the mean, passes. The
SRAM clock pins sit 25 to 70 ps ahead of the core mean at the slow corner
in the clock tree stage; the report script lists no SRAM pins, so their
lead on the routed design was not measured here.

Diagnosis and fixes
-------------------

The first whole run (on commit c0ce00f) failed four checks:

- ``structure``: the lockup latch and the four ignored byte-offset address
  bits were not listed. Both are now under [[allow]] with their reasons.
- ``electrical``: 155 data ports met logic with no buffer. The repair stage
  now buffers every data port.
- ``routing``: 9 end-of-line faults on M4 at the east pin face of
  u_acc.u_acc_0, where wires to the pins of u_acc_2 and u_acc_3 ran along
  the face. Global routing now keeps 60% of M3 and 70% of M4 in a 3 um strip
  in front of each SRAM pin face, and the routing ECO stage routes the nets
  of any remaining fault again. The ECO alone, tried on the faulty route, left
  3 of the 9.
- ``record``: no row yet; this run recorded ``runs/signoff.csv``.

Before that run, reading the DEF failed in every layout check: the clock
trunks' non-default rule, written from the M1-M7 technology, has no M8 and
M9 entries, and the sign-off reads the DEF against the kit's full stack.
The trunks are now built without a non-default rule (open item below).
One-site fillers gave 877,000 instances; decaps placed before detailed
routing bring that to 291,000.

Open
----

- The clock trunks have no non-default rule.
- Hold at the fast corner is met with the flow's 10 ps margin; 5,500 hold
  buffers went in at the clock tree stage, most on the scan links.
- The SRAMs' clock lead was set at the clock tree stage only.

R15: first routed pass at 900 MHz
=================================

``make signoff`` ran from a clean clone of adafdd8 (the netlist of R14's
step 1) with an empty build folder and finished after 2,391 s. The layout
went through the unchanged flow of release 1.2 at the new periods: clock
trees, repair at both corners, global and detailed routing, the routing ECO
stage (no net left to route again) and the GDS. The own checks all passed,
and the sign-off run passed 28 checks and failed one:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 455 s
   PASS  bench        16 of 16 items passed, 546 s
   PASS  drc          3 of 3 items passed, 1943 s
   PASS  mutants      2 of 2 items passed, 2052 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for feu_900: run once with --record, and commit it
   SIGNOFF FAIL feu_900 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check had nothing to compare with, since no run of ``feu_900``
had been recorded, so this pass was not signed off. Every other check
passed, among them the bench's twelve runs at the new periods with the
rule checkers, coverage, mutants, equivalence, gate-level simulation,
crossings, DRC and LVS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (900 MHz)
     - R12 (1.2 at 800 MHz)
   * - Setup, func, SS / TT / FF
     - +38.5 / +149.6 / +166.8 ps
     - +52.8 / +150.3 / +178.6 ps
   * - Hold, func, SS / TT / FF
     - +29.0 / +17.6 / +10.2 ps
     - +30.6 / +17.7 / +8.7 ps
   * - Setup, shift, SS
     - +4.59 ns
     - +4.58 ns
   * - Cells (routed, without fill and taps)
     - 74,878, SLVT 4.9%
     - 72,814, SLVT 2.9%
   * - Spares
     - 61 groups, 1,403 cells, 1.79% of the cell area; farthest register
       53.2 um, farthest control register 17.5 um
     - 61 groups, 22 used
   * - Power (TT, workload) and static drop
     - 73.9 mW, 1.91% (13.3 mV)
     - 68.3 mW, 1.80%
   * - Utilization of the L core, routed
     - 52.4% (12,364 um2 of cells and 15,561 um2 of SRAMs)
     - 52.4%
   * - Lite mean after the core mean (routed), SS / FF
     - 29.1 / 11.4 ps
     - 34.4 / 9.5 ps
   * - Core tree at SS, min / mean / max
     - 301.3 / 318.2 / 340.4 ps
     - as 1.1
   * - Chains
     - 2,063 to 2,064 flops, one lockup latch
     - 2,063 to 2,067
   * - Factor cycles, lane cycles
     - 426, 1,278 (2.11 M factors a second)
     - 426, 1,278 (1.88 M)

Worst setup at SS was the inbound port path ``s_axis_tdata[31]`` to
``u_axis_in.ready`` (+38.5 ps, the 600 ps input budget and the ready's
logic), and the reset gate ``rst_n`` to ``s_axis_tready`` had +119 ps as a
port-to-port path. Worst hold was at FF, ``s_axil_araddr[11]`` into
``u_csr.read_index[9]`` (+10.2 ps, the hold margin the flow repairs to).

What it showed
--------------

Timing, power and drop came out as the plan expected. One target was
missed: the lite tree's mean trailed the core tree's by 29.1 ps at SS,
against at most 10 ps. The tree stage had balanced the two means to within
15 ps on its placement estimate (343.0 against 350.3 ps), but the routed
core tree came out about 28 ps earlier than that estimate and the lite tree
only about 4 ps, since most of its delay is its ten root buffers. The tree
stage now aims the lite mean 24 ps below its estimate of the core mean and
sizes the first balance buffer to land nearest the aim (commit 98ca447);
R16 gives the result.

The pin place check and the reset-to-ready gate check did not exist yet and
were not run here.

R16: make signoff of release 2.0 from a clean checkout
======================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
b7bd99d with an empty build folder and ended with exit 0 after 2,435 s. It
rebuilt synthesis, every layout stage and the GDS, ran the own checks, all
passing, and the whole sign-off run of ``feu_900``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 881 s
   PASS  electrical   13 of 13 items passed, 511 s
   PASS  slack        36 of 36 items passed, 515 s
   PASS  drc          3 of 3 items passed, 1958 s
   PASS  mutants      2 of 2 items passed, 2067 s
   SIGNOFF PASS feu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because the run recorded its figures
(``runs/signoff.csv``, committed after it). The drc check judged 0 markers
on 135 of the die's 672 windows and left 240,921 in the 14 rules that stock
blocks break too (R15: 236,887). The routed DEF and GDS equal those of the
working build of the same commit (sha256 6505c5d0... and 0bfc47b0...), so
the flow repeats exactly.

A first attempt at commit 16496d5 failed one check, electrical: 30 clock
gate SE pins over the 0.32 ns slew limit at SS, worst 0.338 ns at
``u_front.u_pipe_gate.u_icg/SE``. The scan enable tree's last nets had been
sized on placement wires and were left out of the repairs after global
routing, since the functional constraints hold ``scan_en`` at 0. Commit
b7bd99d repairs the tree once more on the routes with the case analysis
lifted, which added two buffers; the worst slew at SS is now 0.267 ns.
Every other check of that attempt passed.

Own checks
----------

.. code-block:: text

   power_sources: signoff/feu_900.toml matches build/pnr/feed_points.json
   check_floorplan: all checks passed
   cell_report: 73174 cells, SLVT 4.2% of 73164 standard cells (limit 35%)
   PASS: no shape on V7, M8 or above
   check_spares: all checks passed
   reset_gates: ok   setup rst_n      -> s_axis_tready  slack    49.6 ps, 4 cells
   reset_gates: ok   setup lite_rst_n -> s_axil_awready slack   164.5 ps, 4 cells
   reset_gates: ok   hold rst_n      -> s_axis_tready  slack    11.2 ps, 4 cells
   reset_gates: ok   hold lite_rst_n -> s_axil_wready  slack    17.0 ps, 4 cells
   pin_check: no pin must move: 646 ports in 4 reports, worst port slack 9.1 ps at s_axil_wdata[0] (func hold)
   pin_check: PASS, build/pnr/final.def keeps the outline and pins of flow/pin_places_1_2.csv
   scan-sim: pass, 8 chains, 2320 shift cycles
   xcheck-sim: pass, 792 output checks over both resets, the core reset and the lite reset

Each negative run failed as it must: the spare check without a group, the
reset gate check with a hold buffer behind ``rst_n``'s input buffer, the
pin check with ``clk`` moved by one track and on M6, the scan run with a
flop bypassed, and the four-state run with a held register.

Figures beside release 1.2
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 (2.0, 1.111 ns)
     - R12 (1.2, 1.25 ns)
   * - Setup, func, SS / TT / FF
     - +40.3 / +143.2 / +164.1 ps
     - +52.8 / +150.3 / +178.6 ps
   * - Hold, func, SS / TT / FF
     - +29.4 / +16.9 / +9.5 ps
     - +30.6 / +17.7 / +8.7 ps
   * - Setup and hold, shift, SS / FF
     - +4.56 ns, +9.5 ps
     - +4.58 ns, +8.7 ps
   * - Cells after synthesis, routed
     - 62,681; 73,164
     - 61,834; 72,814
   * - SLVT share of the routed cells
     - 4.2%
     - 2.9%
   * - Hold buffers
     - 1,355 (12 on scan links)
     - 1,768
   * - Spares, reach
     - 64 groups, 1,472 cells, 222.1 um2 (1.88%); 52.5 um, control
       registers 17.5 um
     - 61 groups (22 used), 1.73%; 54.2 um, 15 CSR registers 25.0 to 26.9 um
   * - Power (TT, workload), static drop
     - 73.6 mW, 1.91% (13.4 mV)
     - 68.3 mW, 1.80%
   * - Utilization of the L core: floorplan, with spares, routed
     - 50.0%, 51.3%, 52.2%
     - 49.9%, 51.2%, 52.4%
   * - Wire
     - 755,803 um, 0 router violations
     - 759,997 um
   * - Core tree at SS, min / mean / max
     - 310.5 / 324.3 / 342.6 ps
     - 294.8 / 316.5 / 342.8 ps (R10)
   * - Lite mean minus core mean, SS / FF
     - -2.3 / -12.1 ps
     - +34.4 / +9.5 ps
   * - SRAM clock lead at SS
     - 48.5 to 64.3 ps
     - as 1.1
   * - Chains
     - 2,063 to 2,064 flops, 0.05% apart, one lockup latch
     - 2,063 to 2,067
   * - Factor cycles, lane cycles, factors a second
     - 426, 1,278, 2.11 M
     - 426, 1,278, 1.88 M
   * - Coverage, mutants
     - 100% lines, 99.9% branches; 29 of 30, 16 of 20
     - the same

Worst paths
-----------

``make layout-reports`` on the final database and its extraction (one
corner a session) gives the three worst paths of each mode and check:

.. code-block:: text

   func  setup slow  1  31.1  logic depth, 29 cells  g_lane[1].u_fma.b_issue[3] -> product_align[39]
   func  setup slow  2  31.1  logic depth, 29 cells  g_lane[1].u_fma.b_issue[3] -> product_align[33]
   func  setup slow  3  31.2  logic depth, 29 cells  g_lane[1].u_fma.b_issue[3] -> product_align[35]
   func  hold  fast  1   9.1  port budget            s_axil_wdata[1] -> u_csr.write_data[1]
   func  hold  fast  2   9.1  port budget            s_axil_wdata[0] -> u_csr.write_data[0]
   func  hold  fast  3   9.9  port budget            s_axil_araddr[5] -> u_csr.read_index[3]
   shift setup slow  1  4553.9  scan link            scan_lockup_0/Q -> u_axis_in.spare_data[4]/SI
   shift setup slow  2  4898.4  scan link            u_csr.drain_copy[20]/QN -> scan_lockup_0/D
   shift setup slow  3  5788.6  port budget          rst_n -> s_axis_tready
   shift hold  fast  1   9.1  port budget            s_axil_wdata[1] -> u_csr.write_data[1]
   shift hold  fast  2   9.1  port budget            s_axil_wdata[0] -> u_csr.write_data[0]
   shift hold  fast  3   9.9  port budget            s_axil_araddr[5] -> u_csr.read_index[3]

The FMA's product stage is the deepest logic at SS. The sign-off's own
worst setup path is the inbound port ``s_axis_tdata[31]`` into
``u_axis_in.ready`` (+40.3 ps), on its own extraction. Hold at FF is the
AXI4-Lite inputs' 0 ps minimum budget against the hold margin the flow
repairs to. The shift paths are the scan link through the lockup latch and
the reset gate under the tester's 2 ns budgets.

What was not run
----------------

The drc check samples 135 of 672 windows a run. No chip top was built on
the views.

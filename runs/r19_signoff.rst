R19: make signoff of release 2.0 with the port buffers at their pins
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
2eb2389 with an empty build folder and ended with exit 0 after 2,427 s. It
rebuilt synthesis, every layout stage and the GDS, ran the own checks, all
passing, and the whole sign-off run of ``feu_900``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 359 s
   PASS  electrical   13 of 13 items passed, 701 s
   PASS  slack        36 of 36 items passed, 703 s
   PASS  drc          3 of 3 items passed, 1848 s
   PASS  mutants      2 of 2 items passed, 1985 s
   SIGNOFF PASS feu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because the run recorded its figures
(``runs/signoff.csv``, committed after it). The drc check judged 0 markers
on 135 of the die's 672 windows and left 241,501 in the 14 rules that stock
blocks break too. The routed DEF (sha256 ``82c6cba5...``) and GDS
(``4063c2b1...``) equal those of the working build of the same commit.

The layout differs from R16's in two ways: every data port's buffer stands
at its pin with its port net held and the hold repairs stay off the reset
gate branches (commit a9c1103, run R18), and the tree stage takes the buffer
after the clock gate out of late gated banks and resizes late leaf buffers
(commit 2eb2389). The tree stage took the buffer out of 42 banks and resized
22 leaf buffers.

Own checks
----------

.. code-block:: text

   power_sources: signoff/feu_900.toml matches build/pnr/feed_points.json
   check_floorplan: all checks passed
   cell_report: 73750 cells, SLVT 3.6% of 73740 standard cells (limit 35%)
   PASS: no shape on V7, M8 or above
   check_spares: all checks passed
   reset_gates: ok   setup rst_n      -> s_axis_tready  slack    66.5 ps, 4 cells
   reset_gates: ok   setup lite_rst_n -> s_axil_wready  slack   196.1 ps, 4 cells
   reset_gates: ok   hold rst_n      -> s_axis_tready  slack    10.9 ps, 4 cells
   reset_gates: ok   hold lite_rst_n -> s_axil_awready slack    11.9 ps, 4 cells
   pin_check: no pin must move: 646 ports in 4 reports, worst port slack 10.0 ps at s_axil_wdata[2] (func hold)
   pin_check: PASS, build/pnr/final.def keeps the outline and pins of flow/pin_places_1_2.csv
   scan-sim: pass, 8 chains, 2320 shift cycles
   xcheck-sim: pass, 792 output checks over both resets, the core reset and the lite reset

Each negative run failed as it must: the spare check without a group, the
reset gate check with a hold buffer behind ``rst_n``'s input buffer, the
pin check with a moved pin, the scan run with a flop bypassed, and the
four-state run with a held register.

Figures beside R16 and release 1.2
----------------------------------

The clock, hold buffer and path figures come from ``make layout-reports`` on
the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (2.0)
     - R16 (2.0, R17's release)
     - R12 (1.2, 1.25 ns)
   * - Setup, func, SS / TT / FF
     - +29.5 / +152.1 / +169.5 ps
     - +40.3 / +143.2 / +164.1 ps
     - +52.8 / +150.3 / +178.6 ps
   * - Hold, func, SS / TT / FF
     - +30.2 / +17.7 / +10.0 ps
     - +29.4 / +16.9 / +9.5 ps
     - +30.6 / +17.7 / +8.7 ps
   * - Setup and hold, shift, SS / FF
     - +4.57 ns, +10.0 ps
     - +4.56 ns, +9.5 ps
     - +4.58 ns, +8.7 ps
   * - Cells after synthesis, routed (standard cells)
     - 62,671; 73,740
     - 62,671; 73,164
     - 61,834; 72,814
   * - SLVT share of the routed cells
     - 3.6%
     - 4.2%
     - 2.9%
   * - Hold buffers (on scan links)
     - 2,059 (19)
     - 1,355 (12)
     - 1,768
   * - Spares, reach
     - 64 groups, 1,472 cells, 222.1 um2 (1.88%); 52.5 um, control
       registers 17.5 um
     - the same
     - 61 groups (22 used), 1.73%; 54.2 um, 15 CSR registers 25.0 to 26.9 um
   * - Power (TT, workload), static drop
     - 73.6 mW, 1.91% (13.4 mV)
     - 73.6 mW, 1.91% (13.4 mV)
     - 68.3 mW, 1.80%
   * - Utilization of the L core: floorplan, with spares, routed
     - 50.0%, 51.3%, 52.7%
     - 50.0%, 51.3%, 52.2%
     - 49.9%, 51.2%, 52.4%
   * - Wire
     - 759,409 um, 0 router violations
     - 755,803 um
     - 759,997 um
   * - Core tree at SS, min / mean / max
     - 302.7 / 319.6 / 347.2 ps (within 27.6 ps of the mean)
     - 310.5 / 324.3 / 342.6 ps (18.3 ps)
     - 294.8 / 316.5 / 342.8 ps (R10)
   * - Core tree at FF, min / mean / max
     - 177.6 / 186.8 / 203.2 ps (16.4 ps)
     - 187.8 / 195.3 / 208.4 ps (13.1 ps)
     -
   * - Lite mean minus core mean, SS / FF
     - -0.3 / -5.3 ps
     - -2.3 / -12.1 ps
     - +34.4 / +9.5 ps
   * - SRAM clock lead at SS
     - 19.7 to 78.3 ps
     - 48.5 to 64.3 ps
     - as 1.1
   * - Chains
     - 2,063 to 2,064 flops, 0.05% apart, one lockup latch
     - the same
     - 2,063 to 2,067
   * - Factor cycles, lane cycles, factors a second
     - 426, 1,278, 2.11 M
     - the same
     - 426, 1,278, 1.88 M
   * - Coverage, mutants
     - 100% lines, 99.9% branches; 29 of 30, 16 of 20
     - the same
     - the same

Setup at SS is 10.8 ps lower than R16's and hold 0.5 ps higher. The hold
repair of the inbound ports now works behind the input buffers, which cost
704 more hold buffers than R16 and some setup on the paths they share. The
core tree keeps every register within 30 ps of its mean, and the lite tree
is 0.3 ps ahead of the core tree at SS.

Worst paths
-----------

.. code-block:: text

   func  setup slow  1  21.0  logic depth, 28 cells  g_lane[0].u_fma.b_issue[3] -> product_align[35]
   func  setup slow  2  22.1  logic depth, 27 cells  u_front.u_fma.addend_sign_align -> leading_zeros_sum[6]
   func  setup slow  3  23.2  logic depth, 27 cells  u_front.u_fma.addend_sign_align -> leading_zeros_sum[4]
   func  hold  fast  1  10.0  port budget            s_axil_wdata[2] -> u_csr.write_data[2]
   func  hold  fast  2  10.8  port budget            s_axil_wdata[0] -> u_csr.write_data[0]
   func  hold  fast  3  10.9  port budget            rst_n -> s_axis_tready
   shift setup slow  1  4571.4  scan link            scan_lockup_0/Q -> u_axis_in.spare_data[51]/SI
   shift setup slow  2  4896.4  scan link            u_csr.drain_copy[12]/QN -> scan_lockup_0/D
   shift setup slow  3  5805.5  port budget          rst_n -> s_axis_tready
   shift hold  fast  1  10.0  port budget            s_axil_wdata[2] -> u_csr.write_data[2]
   shift hold  fast  2  10.8  port budget            s_axil_wdata[0] -> u_csr.write_data[0]
   shift hold  fast  3  10.9  port budget            rst_n -> s_axis_tready

The FMAs' alignment and product stages are the deepest logic at SS; the
sign-off's own worst setup path is the front FMA's
``addend_sign_align -> leading_zeros_sum[6]`` (+29.5 ps on its extraction).
Hold at FF is the AXI4-Lite inputs' 0 ps minimum budget and the reset gate
into ``s_axis_tready`` (+10.9 ps, no delay cell). The shift paths are the
scan link through the lockup latch and the reset gate under the tester's
2 ns budgets.

What was not run
----------------

The drc check samples 135 of 672 windows a run. No chip top was built on
the views.

R14: trial netlist at 900 MHz
=============================

Release 2.0 starts from release 1.2's function with the clocks at 1.111 ns
(core) and 2.222 ns (lite). The runs below took synthesis and placement at
those periods on 1.2's floorplan, with scan flops, clock gates, OCV and
uncertainty in, and read the placed setup endpoints by class
(``make path-classes``: reset-to-ready gates, crossings between core and
lite, SRAM outputs, other ports, the FMA, the accumulator and the rest).
Placed timing is at SS with ideal clocks and placement wires, as the
placement stage reports it. The bar for going on to the clock trees was a
placed WNS within 5% of the period, 55.6 ps.

Step 0: the lock and release 1.2
--------------------------------

Commits 42805ab and adafdd8 fold 1.2's change into ``rtl/feu_csr.sv``, its
unit bench, the block bench and ``doc/interface.rst``, bring in the 900 MHz
limits, and replace the 800 MHz configuration with ``signoff/feu_900.toml``.
The lock check then passes (46 locked files equal). ``make test`` passed
14 of 14 on adafdd8's successor 57b349d.

Release 1.2 was rebuilt once from its release commit 963bf3c in a clean
clone with an empty build folder: ``make eco-layout`` (the 1.1 layout, the
base gate and the change, no sign-off) ended with exit 0 after 192 s. The
base gate passed (1.1's DEF and GDS equal to ``eco/base.sha256``), and the
change's files equal those of R12:

.. code-block:: text

   88cfa636cf36643d8772a0935f968df80a70a5c7ff7aeb72b35ae6f5a7e2722b  build/eco/pnr/final.def
   436b2f8e595897ec362251a0c1a890cd0d295c1cdf15cd16bfeb2baa2bad3a5b  build/eco/gds/feu.gds

Step 1: the 1.2 RTL at 1.111 ns (adafdd8)
-----------------------------------------

Synthesis gave 62,897 cells (16,510 registers, 25,078 um2, SLVT 6.3%),
against 61,834 at 1.25 ns. Placement gave 75,098 cells at 51.3% of the L
core, WNS -1.3 ps, TNS -1.3 ps, one failing endpoint.

.. code-block:: text

   class              wns_ps     tns_ps  failing   within  worst_path
   reset_to_ready      119.7        0.0        0        0  rst_n -> s_axis_tready
   crossing            195.8        0.0        0        0  u_axis_in.head_data[30] -> u_csr.packet_error_copy[31]
   sram_output         225.6        0.0        0        0  u_factor_0.u_ram/rd_out[29] -> u_pose_b.u_ram/addr_in[0]
   port                123.2        0.0        0        0  s_axis_tdata[29] -> u_axis_in.ready
   fma                  16.0        0.0        0      110  g_lane[1].u_fma.b_issue[4] -> product_align[39]
   accumulator          -1.3       -1.3        1       95  u_acc.old_word[0][30] -> g_slot[0].u_add.window_stage[25]
   other                33.6        0.0        0       11  u_front.period_cycle[0] -> u_axis_out.fifo_data[1][57]

The one failing endpoint is the accumulator's alignment stage, from the
register that holds the SRAM's read word to the adder's shifted window. The
FMA's product stage, the path that had +52.8 ps at 1.25 ns, kept +16.0 ps:
synthesis at the shorter period built its multiplier faster, with SLVT on
the path. So the placed timing was already within 5% of the period, and no
path called for an RTL change. The FMA keeps its five stages, and the
schedules, round constants and ROM checker are unchanged (design review
DR-17). The workload still takes 426 cycles a factor, 1,278 lane cycles,
which at 1.111 ns is 2.11 M factors a second.

Step 2: defined operand selects (57b349d)
-----------------------------------------

The operand register file's lane selects read zero past the end of their 6-
and 12-entry rows. Synthesis gave 62,681 cells (25,065 um2, SLVT 6.3%),
placement 74,327 cells at 51.3%, WNS -19.6 ps, TNS -33.8 ps, two failing
endpoints.

.. code-block:: text

   class              wns_ps     tns_ps  failing   within  worst_path
   reset_to_ready      106.2        0.0        0        0  rst_n -> s_axis_tready
   crossing             74.0        0.0        0        0  u_axis_in.head_data[31] -> u_csr.packet_error_copy[31]
   sram_output         283.3        0.0        0        0  u_factor_0.u_ram/rd_out[29] -> u_pose_b.u_ram/ce_in
   port                133.9        0.0        0        0  s_axis_tdata[31] -> u_axis_in.ready
   fma                  50.0        0.0        0        7  g_lane[2].u_fma.b_issue[4] -> product_align[42]
   accumulator          47.5        0.0        0        4  g_slot[1].u_add.window_stage[3] -> sum[1]
   other               -19.6      -33.8        2        9  u_acc.drain_busy -> u_axis_out.fifo_data[0][204]

The two failing endpoints are outbound FIFO data bits behind the drain's
select, a net of high fanout that the placement stage does not buffer. The
clock tree stage's repair buffers it, and the routed layout of this netlist
closed with +31.4 ps in the flow. The FMA gained 34 ps in this placement.
Both steps lie within the bar, so the clock trees and routing followed (R15).

To see the effect of the defined selects, four syntheses were compared with
release 1.2's cone comparison (``scripts/eco_cones.py`` at 963bf3c, random
next-state signatures of every register): the 2.0 RTL against the same RTL
with 1.1's ``feu_csr``, which is 1.2's change in reverse, once with the
selects defined and once without.

.. list-table::
   :header-rows: 1

   * - Operand selects
     - Registers whose next state differs
   * - past the end read zero (57b349d)
     - 7: the change's own (``buffer_full_seen``, ``irq``,
       ``irq_enable[3]``, ``irq_status[3]``, ``s_axil_rdata[3]``, ``[24]``,
       ``[25]``)
   * - undefined (adafdd8)
     - 71: the same 7 and 64 of ``u_hessian.u_orf.operand_a``

So a later change synthesized on the 2.0 RTL differs from its base only in
the cones that change. These four syntheses and comparisons were run by hand
in a scratch folder and are not a make target.

What was not run
----------------

No sixth FMA stage was made or timed, since the five stages met the bar. The
path classes of step 1 were taken in a separate clone of adafdd8's RTL with
the later class script.

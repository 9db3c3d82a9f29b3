R21: trial netlist of release 2.1
=================================

Release 2.1 adds clock gates to release 2.0 for power. The runs below took
synthesis and placement at 1.111 ns, with scan flops, OCV and uncertainty
in, on 2.0's floorplan, and read the placed setup endpoints by class
(``make path-classes``). The enables of the SRAMs' clock gates and of the
register banks' gates are now classes of their own and are read first.
Placed timing is at SS with ideal clocks and placement wires. The bar for
going on to the clock trees was a placed WNS within 5% of the period,
55.6 ps.

Step 0: release 2.0 rebuilt
---------------------------

A clean clone of 2eb2389, release 2.0's layout commit, was rebuilt once
with ``make gds`` and an empty build folder, without a sign-off. Its DEF and
GDS equal R19's:

.. code-block:: text

   82c6cba5b9d44c05b6ca5668ed8ab463555ca74d2434276abf763b36a68cd605  build/pnr/final.def
   4063c2b15e97681785550ae4f610137deda8d9593def1a7dc371bed5125d4ddb  build/gds/feu.gds

``signoff run signoff/feu_900.toml --only power`` on that layout gave
73.561 mW, R19's figure. Its per-instance power is the 2.0 column of the
power table in R22.

Step 1: SRAM clock gates alone (5d01b10)
----------------------------------------

Each SRAM wrapper clocks its macro through a gate enabled by the chip
enable. Synthesis gave 63,433 cells (16,510 registers, 25,144 um2) with 249
clock gates, the 239 of 2.0 and the ten SRAM gates. Placement gave 75,250
cells at 51.5% of the L core, WNS +11.2 ps, TNS 0.

.. code-block:: text

   class              wns_ps     tns_ps  failing   within  worst_path
   reset_to_ready       73.5        0.0        0        0  rst_n -> s_axis_tready
   sram_gate           160.9        0.0        0        0  u_axis_out.out_hold -> u_factor_buf.u_factor_1.u_clock_gate.u_icg/ENA
   bank_gate           266.4        0.0        0        0  u_acc.drain_busy -> u_hessian.u_orf.g_half[1].g_slot[3].u_gate.u_icg/ENA
   crossing            176.4        0.0        0        0  u_axis_in.head_data[0] -> u_csr.packet_error_copy[31]
   sram_output         159.6        0.0        0        0  u_factor_buf.u_factor_0.u_ram/rd_out[29] -> u_pose_store.u_pose_b.u_ram/addr_in[3]
   port                145.3        0.0        0        0  s_axis_tdata[31] -> u_axis_in.ready
   fma                  11.2        0.0        0       71  u_hessian.g_lane[0].u_fma.b_issue[2] -> product_align[36]
   accumulator          18.9        0.0        0       49  u_acc.add1_slots[99] -> g_slot[2].u_add.window_stage[24]
   other                34.5        0.0        0        4  u_csr.forward_count[2] -> u_csr.forward_count[31]

The SRAM gates' enables kept 160.9 ps with ideal clocks. The gate takes its
clock 30 ps or more before the register mean, and 20 to 30 ps before the
macro, so about 100 ps of that is left once the trees are in; no enable
needed to be formed a cycle earlier. The layout of this step, routed with
the SRAM gate beside each macro's clock buffer, drew 50.1 mW at TT on the
workload in the sign-off's power check (2.0: 73.6 mW): the ten macros' own
power fell from 25.5 to 1.6 mW, and the other cells rose from 23.1 to
23.4 mW with the ten gates and their buffers. Sign-off slack passed in both
modes.

Step 2: every gate (fee2a6b)
----------------------------

The register banks and the held datapaths went behind their gates (see the
plan's section on release 2.1). Synthesis gave 61,670 cells (16,512
registers, 24,996 um2) with 419 clock gates, 1,763 cells fewer than step 1,
since the multiplexers that held the gated banks are gone. Placement gave
73,418 cells at 51.2% of the L core, WNS +6.9 ps, TNS 0.

.. code-block:: text

   class              wns_ps     tns_ps  failing   within  worst_path
   reset_to_ready      144.2        0.0        0        0  rst_n -> s_axis_tready
   sram_gate           165.8        0.0        0        0  u_acc.queue_head[2] -> u_acc.u_acc_3.u_clock_gate.u_icg/ENA
   bank_gate           156.6        0.0        0        0  u_acc.queue_head[2] -> u_acc.g_valid[3].u_gate.u_icg/ENA
   crossing            129.9        0.0        0        0  u_axis_in.g_entry[0].head_word[31] -> u_csr.g_copy[1].value[31]
   sram_output         286.3        0.0        0        0  u_factor_buf.u_factor_0.u_ram/rd_out[29] -> u_pose_store.u_pose_a.u_ram/addr_in[5]
   port                159.0        0.0        0        0  s_axis_tdata[29] -> u_axis_in.ready
   fma                  11.4        0.0        0       85  u_hessian.g_lane[1].u_fma.b_issue[3] -> product_align[45]
   accumulator          24.1        0.0        0       31  u_acc.g_add1_value[2].word[23] -> g_slot[2].u_add.window_stage[21]
   other                 6.9        0.0        0        8  u_front.period_cycle[0] -> u_axis_out.g_fifo[5].entry_0_word[23]

The deepest gate enable is the accumulator's issue rule, the compare of the
queue head against the loop stages, which also drives the macros' chip
enables: 156.6 ps on a slice-valid gate and 165.8 ps on an SRAM gate. The
worst path is the one that led the class of the rest in 2.0's trial (R14,
+33.6 ps), from the front end's period counter to an outbound FIFO entry,
whose registers now load behind gates instead of through a multiplexer. At
+6.9 ps with ideal clocks it stayed within the bar, and the FMA's product
stage is as before, so the RTL went on to the clock trees unchanged.

What was not run
----------------

The trial netlists were not signed off as a whole; the equivalence of the
placed netlist was left to CI's ``make eq`` and the sign-off of R23.

R01: first synthesis at four lanes
==================================

The whole RTL was synthesized at the slow corner (SS, 1.25 ns, LVT, RVT and
SLVT libraries) at LANES = 4, from commit ae2eb1c, to set LANES and to redo
the cell budget of the plan (DR-3). The counts are per top-level instance as
``scripts/cell_report.tcl`` writes them; logic that synthesis moved across a
module border is counted in the neighbour that received it (the SFU shows 170
cells here against about 700 when built alone).

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Plan's budget at four lanes
   * - u_hessian (four lanes of 3,720 cells and the operand register file)
     - 30,854
     - 5,500 a lane and 1,500 for the sequencer, 14,000 for the register
       file
   * - u_hessian.u_orf
     - 15,188
     - 14,000
   * - u_acc
     - 16,494
     - 5,500
   * - u_front (with the SFU and its FMA)
     - 13,345
     - 11,000 and 3,500
   * - u_axis_out
     - 3,630
     - 1,800
   * - u_csr
     - 1,918
     - 1,000
   * - u_axis_in
     - 1,191
     - 1,500
   * - u_pose_store, u_factor_buf, top
     - 1,629
     - 700
   * - Total
     - 69,061 (17,482 registers)
     - about 62,000

Setup slack was +7 ps by the synthesis tool's layout estimate and -168 ps
with ideal clocks and fan-out wires, the worst paths in the lanes' FMA
multiply stage. The SLVT share was 4.7%.

The lanes came out under budget and the accumulator far over it. The
accumulator carries the whole 256-bit old slice through its two add stages
to the write stage, because the macro has no write mask, and keeps a queue
and a captured slice for forwarding; its four adders are 4,500 cells. The
outbound port's two-beat FIFO and assembly register are 768 flops.

Decision. The plan sets LANES to the value whose count comes nearest 50,000.
Without one lane and its per-lane operand selects the block comes to about
64,000 cells at LANES = 3, the nearest of 3, 4 (69,000) and 5 (about 75,000),
so LANES = 3. One factor then takes P = 426 cycles, and 426 x 3 = 1,278 is
within the 1,280 of the throughput goal. No value comes near 50,000, so the
planned size is corrected to about 64,000 cells; the design is neither
padded nor cut to reach a number.

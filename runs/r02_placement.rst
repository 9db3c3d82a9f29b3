R02: placement at three lanes
=============================

The RTL of commit 38bf383 (LANES = 3, with the constant-index fixes to the
accumulator and the Hessian former) was synthesized and placed with
``make place``: floorplan, grid, scan swap, global placement, scan stitching
and detailed placement, 8 threads, about two minutes from the netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - R01 netlist, four lanes
     - R02, three lanes
   * - Cells after synthesis (registers)
     - 69,061 (17,482)
     - 61,834 (16,507)
   * - Die, um
     - 317.1 x 211.7
     - 311.0 x 207.4
   * - L core, um2
     - 55,539
     - 53,341
   * - Utilization after placement
     - 50.8%
     - 50.8%
   * - Setup WNS / TNS at SS, ideal clocks
     - +20 ps / 0
     - +19 ps / 0
   * - Placed cells (with taps and scan)
     - 80,496
     - 72,603
   * - Static drop VDD / VSS (placement estimate, 57 mW)
     - 1.55% / 1.99%
     - 1.53% / 1.78%

The worst path runs inside the front end's FMA from the operand register into
the multiply-and-align stage (+18.8 ps), followed by the same stage in lane 0
(+26.0 ps). Timing at placement therefore meets the bar of -62 ps (5% of the
period) with margin, before any clock tree exists.

The eight scan chains hold 2,063 to 2,064 flops each (0.05% apart); the
lite-domain flops come first, so one lockup latch sits in chain 0. The
floorplan check passes. Equivalence of the placed, scan-stitched netlist with
the RTL (scan_en held at 0, scan outputs removed) passed in 34 s, and the
early sign-off run passed lock, placement (taps), constrained and
exceptions; sdc failed on the scan ports' func budgets, which the
configuration did not list, and passes after they were added.

Not run: clock tree, routing, extraction and the full sign-off. The drop
figure rests on a placement power estimate with 0.1 activity and the SRAM's
typical view, so it is an estimate. The grid reaches 3% near 90 mW, so the
sign-off power with the workload's activity must confirm it.

Integration notes
=================

The block is one flat hard macro, ``feu``, on ASAP7 with metal up to M7. This
page lists what the chip top must provide and what it gets. The ports,
packets and registers are in ``interface.rst``.

Clocks
------

``clk`` is the 800 MHz core clock. ``lite_clk`` must be ``clk`` divided by two
at the top, rising on every other rising edge of ``clk``, because the block
times every path between the two domains as an ordinary synchronous path and
has no synchronizers. The two clock ports must arrive within 20 ps of each
other, in either direction. The block's constraints add those 20 ps to the
setup and hold uncertainty of every path between the clocks; a larger spread
is not covered by the block's sign-off.

In scan shift both clock ports carry the tester clock in phase, at up to
100 MHz, with ``scan_en`` high.

Resets
------

Both resets are synchronous and active low, and each must be timed to its
own clock at the port. ``rst_n`` must be held low for at least two ``clk``
cycles, ``lite_rst_n`` for at least one ``lite_clk`` cycle.

``rst_n`` must also reset the inbound stream's source and the outbound
stream's sink, so that after a core reset the inbound stream starts at a
packet boundary and the sink drops a record that was cut short. Each beat
carries a control word in word 0, so a sink can also recognise a cut record
by itself: a new record header arrives before the last beat.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, with
BUFx4_ASAP7_75t_R driving every input and 4 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``s_axis_*``
     - clk
     - 600 ps
     - 600 ps
   * - ``m_axis_*``
     - clk
     - 440 ps
     - 440 ps
   * - ``s_axil_*``, ``irq``
     - lite_clk
     - 1250 ps
     - 1250 ps
   * - ``rst_n``
     - clk
     - 350 ps
     -
   * - ``lite_rst_n``
     - lite_clk
     - 900 ps
     -

The four ready outputs (``s_axis_tready``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``) are each a register ANDed with the
domain's reset, so they are the only paths from an input to an output. The
reset budgets above leave room for that gate.

Power
-----

The block has one supply, VDD and VSS. The top feeds it at points on the
block's M7 straps, on a 50 um lattice for each net, with the VSS lattice
offset by 25 um from the VDD lattice in both directions. The block's static
drop is at most 3% of the supply, measured from those points. The block draws
nothing from M8 or M9 and has no shape on those layers or on V7 and V8.

SRAM figures
------------

The ten SRAM macros have a typical-only timing view, which the block's
timing derates by 10%. Every timing figure that includes them is an estimate.

R12: release 1.2, the change on the 1.1 base
============================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
6615677 with an empty build folder and ended with exit 0 after 3,560 s. It
rebuilt the 1.1 layout and signed it off (SIGNOFF PASS, 28 checks passed,
every own check passing), then made the change on that database and signed
it off with ``signoff/feu_eco.toml`` (SIGNOFF PASS, 29 checks passed, every
own check of the change passing). Figures that include the SRAMs rest on
their typical-only view and are estimates.

Base
----

The rebuilt 1.1 DEF and GDS matched the checksums of run R10 in
``eco/base.sha256``::

   eco-base: pnr/final.def: OK
   eco-base: gds/feu.gds: OK

Change
------

The spare map joins 75 spare pins and moves five pins of 1.1 cells, which
touches 50 nets: 22 new, 12 that lose a pin and are routed again (seven tie
nets, the scan link into ``packet_error_copy[11]`` and the four old nets of
the moved pins, all below M5 in 1.1) and 16 joined nets, which keep their
1.1 wiring and get a branch::

   eco_route: 50 nets to route, 75630 held as fixed wiring
   eco_route: u_csr._1080_ branches from u_csr._2574_/Y instead of u_csr._2851_/C2
   eco_route: u_csr._1094_ branches from u_csr._3025_/A1 instead of u_csr._3019_/A1
   eco_route: u_csr._1048_ branches from u_csr._2812_/A3 instead of u_csr._2675_/B1
   eco_splice: 50 nets spliced (16 branches); wiring elements written: M1 215, M2 462, M3 538, M4 161, VIA12 215, VIA23 219, VIA34 261
   eco_check: 0 wiring faults, 0 router violations

The three moves of a branch start are the router's own: each first pin was
shut in by fixed metal (DRT-0073), and the route took the next nearest pin.
Before the run two more starts were moved by hand (``eco_anchor_avoid`` in
``flow/eco_settings.tcl``): on their nearest pins the first trials left
three to six end-of-line faults on M2 between a new stub and a fixed wire of
a neighbour (``u_csr._0987_`` against ``u_csr._1080_``, and ``u_csr._1080_``
against ``u_csr._1125_``), which the router could not mend because one side
was fixed.

Three causes changed the spare map during the work. The irq register's D
net runs 24 um on M5 and M6, so moving that pin would have changed the held
masks; the term goes in one gate earlier instead, at the input of the AND
that resets irq, whose net lies on M1 to M3. The first trial of the change
missed hold by 7.8 ps on the core-to-lite path from ``status_occupancy[6]``
through one inverter into ``buffer_full_seen`` (28 ps of inter-clock
uncertainty at FF), and three inverters mended only 5.3 ps of it, so the
sample now passes an INV, two XNOR2 and an XOR2 (41 ps more than the single
inverter). The cone check found read data bit 3 wrong in every state: the
comparison took a tie cell's constant as one bit (fixed in
``scripts/eco_cones.py``), and the routed netlist was right.

Spare map
---------

``eco/spare_map.csv`` (with the nets each pin joins) and
``eco/moved_pins.csv`` hold the whole mapping; in short:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
     - Farthest pin joined (um)
   * - ``spare_g054_inv_0``
     - INVx2
     - buffer full (occupancy bit 6)
     - 9.7
   * - ``spare_g054_xnor2_0``
     - XNOR2x1
     - hold delay of the buffer full sample (inverts with B tied low)
     - 0.0
   * - ``spare_g056_xnor2_0``
     - XNOR2x1
     - hold delay of the buffer full sample (inverts with B tied low)
     - 0.0
   * - ``spare_g056_xor2_0``
     - XOR2x1
     - hold delay of the buffer full sample (follows with B tied low)
     - 0.0
   * - ``spare_g056_flop_0``
     - SDFHx1
     - register u_csr.buffer_full_seen
     - 9.6
   * - ``spare_g056_nand2_0``
     - NAND2x1
     - not (full and not seen)
     - 6.3
   * - ``spare_g056_nor2_1``
     - NOR2x1
     - IRQ_STATUS[3] set: full, not seen, core out of reset
     - 13.2
   * - ``spare_g054_aoi21_0``
     - AOI21x1
     - IRQ_STATUS[3] kept: not cleared by a W1C write
     - 8.7
   * - ``spare_g056_ao22_0``
     - AO22x1
     - IRQ_STATUS[3] next state with the lite reset
     - 32.3
   * - ``spare_g056_flop_1``
     - SDFHx1
     - register u_csr.irq_status[3]
     - 11.0
   * - ``spare_g054_ao22_0``
     - AO22x1
     - IRQ_ENABLE[3] next state, inverted
     - 11.0
   * - ``spare_g054_nor2_1``
     - NOR2x1
     - IRQ_ENABLE[3] next state with the lite reset
     - 18.0
   * - ``spare_g054_flop_0``
     - SDFHx1
     - register u_csr.irq_enable[3]
     - 11.5
   * - ``spare_g056_nand2_1``
     - NAND2x1
     - irq term of bit 3, inverted
     - 0.0
   * - ``spare_g056_and2_0``
     - AND2x2
     - no irq term of bits 0 to 3 (input of the irq reset gate)
     - 11.1
   * - ``spare_g056_inv_0``
     - INVx2
     - read index is not IRQ_ENABLE
     - 27.1
   * - ``spare_g056_oai22_0``
     - OAI22x1
     - read value bit 3 of IRQ_STATUS and IRQ_ENABLE
     - 23.7
   * - ``spare_g058_ao22_0``
     - AO22x1
     - s_axil_rdata[3] next state
     - 22.1
   * - ``spare_g058_or2_0``
     - OR2x2
     - no CAPABILITY read
     - 24.0
   * - ``spare_g058_and2_0``
     - AND2x2
     - s_axil_rdata[24] next state (version bit 0 cleared)
     - 16.4
   * - ``spare_g058_nor2_1``
     - NOR2x1
     - CAPABILITY read
     - 19.1
   * - ``spare_g057_or2_0``
     - OR2x2
     - s_axil_rdata[25] next state (version bit 1 set)
     - 19.1

The moved pins are D of ``s_axil_rdata[3]``, ``[24]`` and ``[25]``, input B
of ``u_csr._2981_`` (the gate in front of the irq register) and SI of
``packet_error_copy[11]``.

Joined nets
-----------

Each joined net kept its 1.1 wiring, on the layers below, and gained a
branch on M2 to M4 from the pin given:

.. list-table::
   :header-rows: 1

   * - Net
     - Branch starts at
     - Layers of its 1.1 wiring
   * - ``clknet_leaf_11_lite_clk``
     - ``u_csr.packet_error_copy[8]$_DFF_P_/CLK``
     - M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
   * - ``net1``
     - ``rebuffer2/A``
     - M1, M2, M3, M4, V1, V2, V3
   * - ``net120``
     - ``u_csr._3124_/B2``
     - M1, M2, M3, M4, V1, V2, V3
   * - ``net2``
     - ``rebuffer2/Y``
     - M1, M2, M3, M4, M5, V1, V2, V3, V4
   * - ``net8557``
     - ``u_csr._3116_/A1``
     - M1, M2, M3, M4, V1, V2, V3
   * - ``net9072``
     - ``load_slew9072/Y``
     - M1, M2, M3, M4, M5, V1, V2, V3, V4
   * - ``u_csr._0045_``
     - ``u_csr.status_occupancy[1]$_DFF_P_/SI``
     - M1, M2, M3, M4, M5, V1, V2, V3, V4
   * - ``u_csr._0209_``
     - ``u_csr._2542_/A``
     - M1, M2, M3, V1, V2
   * - ``u_csr._0982_``
     - ``u_csr._2477_/A``
     - M1, M2, M3, V1, V2
   * - ``u_csr._0983_``
     - ``u_csr._2477_/Y``
     - M1, M2, M3, V1, V2
   * - ``u_csr._0987_``
     - ``u_csr._2851_/B2``
     - M1, M2, M3, M4, V1, V2, V3
   * - ``u_csr._1048_``
     - ``u_csr._2812_/A3``
     - M1, M2, M3, V1, V2
   * - ``u_csr._1080_``
     - ``u_csr._2574_/Y``
     - M1, M2, M3, M4, M5, V1, V2, V3, V4
   * - ``u_csr._1094_``
     - ``u_csr._3025_/A1``
     - M1, M2, M3, M4, M5, V1, V2, V3, V4
   * - ``u_csr._1147_``
     - ``u_csr._2644_/A1``
     - M1, M2, M3, M4, M5, V1, V2, V3, V4
   * - ``u_csr._1521_``
     - ``u_csr._3112_/B``
     - M1, M2, M3, M4, V1, V2, V3

Masks
-----

``make mask-check`` flattened both GDS files and compared every layer:

.. code-block:: text

      layer  name             old       new  only old  only new      XOR um2
        19/0  M1           1632345   1632381        82       118     0.000000   reshaped
        21/0  V1           4205428   4205464        82       118     0.064800   changed
        20/0  M2           1151701   1151809       384       485     1.026036   changed
        25/0  V2            691543    691600       125       182     0.099468   changed
        30/0  M3            876845    877278       280       713     2.177910   changed
        35/0  V3            371563    371794        28       259     0.123984   changed
        40/0  M4            406613    406988        45       420     6.549384   changed
        45/0  V4            318699    318699         0         0     0.000000
        50/0  M5            227516    227516         0         0     0.000000
        55/0  V5            166401    166401         0         0     0.000000
        60/0  M6             99413     99413         0         0     0.000000
        65/0  V6             78011     78011         0         0     0.000000
        70/0  M7             39395     39395         0         0     0.000000
   layers changed: M2 V1 V2 M3 V3 M4 (6 masks)
   layers with other shapes or labels and the same geometry: M1
   PASS: no held layer changed

Every layer below M1 is unchanged as well. Release 1.2 therefore needs six
new masks, V1 to M4.

Own checks of the change
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Cones of the routed netlist against the change's netlist
     - 16,811 registers and outputs, none differs over 4,096 random states
   * - Spare check with the map
     - 22 used spares as listed, 5 moved pins on their new nets, every
       other spare tied, 203,268 base cells with their master and place
   * - Masks, 1.1 against 1.2 GDS
     - V1, M2, V2, M3, V3, M4 changed (6 masks); M1 the same geometry;
       M5, M6, M7, V4, V5, V6 unchanged
   * - Scan shift on the routed netlist
     - 8 chains, chain 0 with 2,067 flops, inverted; 0 mismatches
   * - Four-state reset run
     - 792 output checks over both resets, all known

Sign-off of the change
----------------------

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  slack        36 of 36 items passed, 252 s
   PASS  rtl          7 of 7 items passed, 1417 s
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 1565 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS feu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 cells added, removed, resized or moved and 50 nets
rerouted. ``rtl`` left 260 of 52,481 compare points to random cycles, as in
1.1. ``record`` was written, not compared, and ``runs/signoff.csv`` now holds
the rows of ``feu_eco``.

Beside R10
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (1.1)
     - R12 (1.2)
   * - Cells routed (no fill, decap or taps)
     - 72,814
     - 72,814
   * - Spares used, left
     - 0, 1,403
     - 22, 1,381
   * - Setup WNS, func, SS / TT / FF (ps)
     - +52.8 / +150.4 / +178.7
     - +52.8 / +150.3 / +178.6
   * - Hold WNS, func, SS / TT / FF (ps)
     - +30.6 / +17.6 / +8.6
     - +30.6 / +17.7 / +8.7
   * - Setup WNS, shift, SS (ns); hold as func
     - +4.582
     - +4.582
   * - Power (mW), of it clock network
     - 68.258, 4.878
     - 68.260, 4.878
   * - Static drop
     - 1.80%
     - 1.80%
   * - Wire (um)
     - 759,684
     - 759,997
   * - Lite tree sinks, offset after the core tree SS / FF (ps)
     - 235, 34.1 / 9.3
     - 238, 34.4 / 9.5

Hold at the new registers and moved pins (``make eco-timing``, FF, one
corner a session) is +28.3 ps at ``buffer_full_seen``'s D, +62.7 ps at
``irq_status[3]``'s D and +45.3 ps at ``irq_enable[3]``'s D; their scan
inputs have +29.2 to +33.2 ps and the moved scan input of
``packet_error_copy[11]`` +28.5 ps. Setup at them is at least +452 ps
(func, SS, through the moved input of the irq reset gate).

The three worst paths of each mode (``make eco-paths``, flow timing in one
corner a session) run through no spare. Setup is bound by the FMA lane's
alignment as in 1.1, and hold by the AXI4-Lite input budgets at FF:

.. code-block:: text

   mode  check corner #  slack_ps  cause                       dominant stage
   func  setup slow   1      37.8  logic depth, 31 cells       cell 80.2 ps u_hessian.g_lane[2].u_fma.b_issue[4]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
                                   u_hessian.g_lane[2].u_fma.b_issue[4]$_DFF_P_/QN -> u_hessian.g_lane[2].u_fma.product_align[39]$_DFF_P_/D
   func  setup slow   2      39.2  logic depth, 31 cells       cell 80.2 ps u_hessian.g_lane[2].u_fma.b_issue[4]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
                                   u_hessian.g_lane[2].u_fma.b_issue[4]$_DFF_P_/QN -> u_hessian.g_lane[2].u_fma.product_align[40]$_DFF_P_/D
   func  setup slow   3      41.3  port budget                 cell 40.3 ps hold10879 (BUFx4_ASAP7_75t_R)
                                   rst_n -> s_axis_tready
   func  hold  fast   1       8.8  port budget                 cell 19.1 ps u_csr._2603_ (AO32x1_ASAP7_75t_R)
                                   s_axil_rready -> u_csr.s_axil_rvalid$_SDFF_PP0_/D
   func  hold  fast   2      11.0  port budget                 cell 13.1 ps input7965 (BUFx2_ASAP7_75t_R)
                                   s_axil_wdata[8] -> u_csr.write_data[8]$_DFFE_PP_/D
   func  hold  fast   3      11.2  port budget                 cell 13.2 ps input7936 (BUFx2_ASAP7_75t_R)
                                   s_axil_wdata[10] -> u_csr.write_data[10]$_DFFE_PP_/D
   shift setup slow   1    4575.6  scan link                   cell 99.0 ps scan_lockup_0 (DLLx1_ASAP7_75t_R)
                                   scan_lockup_0/Q -> u_axis_in.spare_data[91]$_DFF_P_/SI
   shift setup slow   2    4905.1  scan link                   cell 100.5 ps u_csr.drain_copy[15]$_DFF_P_ (SDFHx1_ASAP7_75t_R)
                                   u_csr.drain_copy[15]$_DFF_P_/QN -> scan_lockup_0/D
   shift setup slow   3    5741.3  port budget                 cell 40.3 ps hold10879 (BUFx4_ASAP7_75t_R)
                                   rst_n -> s_axis_tready
   shift hold  fast   1       8.8  port budget                 cell 19.1 ps u_csr._2603_ (AO32x1_ASAP7_75t_R)
                                   s_axil_rready -> u_csr.s_axil_rvalid$_SDFF_PP0_/D
   shift hold  fast   2      11.0  port budget                 cell 13.1 ps input7965 (BUFx2_ASAP7_75t_R)
                                   s_axil_wdata[8] -> u_csr.write_data[8]$_DFFE_PP_/D
   shift hold  fast   3      11.2  port budget                 cell 13.2 ps input7936 (BUFx2_ASAP7_75t_R)
                                   s_axil_wdata[10] -> u_csr.write_data[10]$_DFFE_PP_/D

Not run or not checked
----------------------

``make eco-eq``, ``make eco-timing`` and ``make eco-paths`` joined the
change's own checks after commit 6615677; they ran on this build from the
later commit in R13. ``antenna`` is not applicable, since the kit has no
antenna rules. No pattern was regenerated for the tester, whose chain 0
output now reads inverted.

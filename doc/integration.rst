Integration notes
=================

The block is one flat hard macro, ``feu``, on ASAP7 with metal up to M7. This
page lists what the chip top must provide and what it gets. The ports,
packets and registers are in ``interface.rst``. Figures name the run they
come from (``runs/``). Every figure that includes the SRAMs rests on their
typical-only view and is an estimate.

View set
--------

The views are built from the checkout into ``build/views/`` after the block
has been built and signed off:

.. code-block:: text

   make signoff
   make views

``make views`` takes the final database of ``make signoff`` as it is. It runs
``make gds`` first, which remakes the GDS only when the layout has changed and
runs its layer check every time, then writes the set below in about two minutes
and checks it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``gds/feu.gds``
     - merged GDS, nothing on V7, M8 or above
   * - ``lef/feu.lef``
     - abstract: pins on their edges and layers, blockages on M1 to M7 over
       the L only
   * - ``lib/feu_ss.lib``, ``feu_tt.lib``, ``feu_ff.lib``
     - timing models of the func mode, one corner each, with the clock
       trees' insertion delay
   * - ``lib/feu_shift_ss.lib``, ``feu_shift_tt.lib``, ``feu_shift_ff.lib``
     - timing models of the scan shift mode, one corner each
   * - ``netlist/feu.v``
     - routed netlist without fill, decap and tap cells
   * - ``netlist/feu_physical.v``
     - routed netlist with every cell
   * - ``spef/feu_ss.spef``, ``feu_tt.spef``, ``feu_ff.spef``
     - extracted parasitics of each corner
   * - ``sdc/feu_func.sdc``, ``feu_shift.sdc``
     - the constraints as the block was closed, standalone
   * - ``tech/``
     - the M1-M7 technology LEF, layer lists, RC and extraction set-up as
       built, and ``gds_layers.rpt``, the GDS layer check
   * - ``spares/feu_spares.csv``
     - the spare groups with their centres, cells and area, and the spare
       check's output beside it
   * - ``check/``
     - the model constraints of each mode, the port timing, clock report and
       arc comparison of each mode and corner

Each corner is extracted in a session of its own, and each model of a mode
and corner is written in another, with only that corner's libraries loaded.
The SS, TT and FF corners use the kit's SS, TT and FF cell libraries and the
SRAM's typical view in all three. ASAP7 has one set of extraction rules, so
the three SPEF files hold the same parasitics.

The standalone SDC files are written from the project's constraints with the
tree built, so every budget is a number and counts from a register clock pin
of ``feu.v`` (``-reference_pin``), the one nearest the mean clock arrival.
They source nothing and call no procedure. The driving cells name the cell
alone (``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R``) and no library, so
the top gets the driver of whatever corner it has loaded. ``make views``
fails when a constraint file names a library.

Timing models
-------------

Each model is written from the constraints of its mode without any
``set_driving_cell``, because a driving cell would be counted into every
arc. The clocks are propagated through the built trees, so each arc contains
the insertion delay from the clock port. The top must time the block's
inputs with its own drivers.

The setup and hold checks of the models already contain the block's
on-chip variation derates (5% on cells and nets, 10% on the SRAMs). The delay
arcs (clock to output and the reset-to-ready paths) do not. The top must
apply the same 0.95 and 1.05 derates to the block instance as to its own
cells, and then gets the block's own figures.

``make views`` compares every port arc of each model with a timing session
of the routed netlist in that mode at that corner (``report_checks`` from
and to each port, on the same SPEF and constraints). An arc passes when the
two agree within 2 ps or 0.5%, whichever is larger. A missing arc on either
side, an unparsed report line or a missing file fails the check.

.. list-table:: Port arcs against the routed netlist (arc check of ``make views`` on the R10 layout)
   :header-rows: 1

   * - Mode
     - Corner
     - Arcs
     - Setup
     - Hold
     - Clock to output
     - Reset to ready
   * - func
     - SS
     - 2,572
     - +0.41 ps
     - -0.01 ps
     - -2.24 ps
     - -0.72 ps
   * - func
     - TT
     - 2,572
     - +0.27 ps
     - -0.01 ps
     - -1.43 ps
     - -0.54 ps
   * - func
     - FF
     - 2,572
     - +0.20 ps
     - -0.01 ps
     - -1.04 ps
     - -0.43 ps
   * - shift
     - SS
     - 2,580
     - +0.01 ps
     - -0.01 ps
     - -2.24 ps
     - -0.72 ps
   * - shift
     - TT
     - 2,580
     - -0.01 ps
     - -0.01 ps
     - -1.43 ps
     - -0.54 ps
   * - shift
     - FF
     - 2,580
     - +0.02 ps
     - -0.01 ps
     - -1.04 ps
     - -0.43 ps

The columns give the largest difference, model minus netlist, and the rows
are in ``check/arcs_<mode>_<corner>.txt``. At SS six early clock-to-output
arcs of ``m_axis_tdata`` differ by more than 2 ps, at most by 2.24 ps on
463.9 ps, and pass within 0.5%. The FF model against the SS reports failed
on 2,538 arcs in R07, which is what the check is for, and ``make views``
repeats such spoilt cases on every run.

With ideal drivers on every input, the worst hold slack of the block in R10
is at its ports: at SS +18.1 ps (``lite_rst_n`` to ``s_axil_awready``) and
at FF +2.3 ps (``s_axil_rready``). Sign-off, where BUFx4 cells drive the
inputs, found +8.6 ps. Hold at the ports therefore has little margin at FF,
and the top must time it on its real drivers and wires.

Outline and pins
----------------

The die is an L: a rectangle of 272.160 x 181.440 um with its northeast
corner cut out (release 3.0; releases 1.0 to 2.1 used 311.040 x 207.360 um,
see their sections). The notch runs from (177.120, 108.000) to (272.160,
181.440) um. The block draws nothing in it: no cell, wire, pin or supply
strap.

The LEF cannot give a block an L-shaped outline. Its ``SIZE`` is the
bounding rectangle, and the M1-M7 technology has no overlap layer (the kit's
LEF has its ``OVERLAP`` layer commented out) that could describe the
outline. The abstract therefore reserves only the L: its blockages on M1 to
M7 are two rectangles, (0, 0) to (272.160, 108.000) and (0, 108.000) to
(177.120, 181.440), and no pin lies in the notch. ``make views`` checks
that no shape of the LEF lies over the notch. The top can route over and
through the notch freely. Its placer, however, sees the whole rectangle as
the block. Whatever goes into the notch (the feature tracker's SRAM column)
must be placed by hand and fixed, and the overlap of its box with the
block's box must be waived in the top's placement check.

All pins are on the west and south edges, in release 1.2's order along each
edge. The west pins alternate between M4 and M6, the south pins between M5
and M7. The generated tables at the end of this page give every port's
edge, layers and span, and ``flow/pin_places_3_0.csv`` every pin's
rectangle.

Clocks
------

``clk`` is the 900 MHz core clock (release 2.0; 800 MHz in releases 1.0 to 1.2). ``lite_clk`` must be ``clk`` divided by two
at the top, rising on every other rising edge of ``clk``, because the block
times every path between the two domains as an ordinary synchronous path and
has no synchronizers. The two clock ports must arrive within 20 ps of each
other, in either direction. The block's constraints add those 20 ps to the
setup and hold uncertainty of every path between the clocks. A larger spread
is not covered by the block's sign-off.

Inside the block each port drives its own tree. The lite tree is balanced to
arrive slightly after the core tree at the registers.

.. list-table:: Insertion delay from the clock port, ideal driver (R10)
   :header-rows: 1

   * - Tree
     - Corner
     - Registers
     - Mean (ps)
     - Registers min to max (ps)
     - Model min to max (ps)
   * - core_clk
     - SS
     - 16,272
     - 316.5
     - 294.8 to 342.8
     - 258.4 to 353.5
   * - lite_clk
     - SS
     - 235
     - 346.9
     - 345.6 to 348.0
     - 340.9 to 352.4
   * - core_clk
     - TT
     - 16,272
     - 239.3
     - 223.4 to 257.8
     - 200.6 to 265.5
   * - lite_clk
     - TT
     - 235
     - 257.4
     - 256.3 to 258.4
     - 253.2 to 261.4
   * - core_clk
     - FF
     - 16,272
     - 196.1
     - 183.4 to 210.9
     - 167.9 to 216.6
   * - lite_clk
     - FF
     - 235
     - 204.4
     - 203.5 to 205.4
     - 201.2 to 207.6

The register figures are midway between early and late arrival, as the port
budgets count them. The model's figures are its ``min_clock_tree_path`` and
``max_clock_tree_path`` with a sharp clock edge; its lower end is the SRAM
clock pins. The lite tree's mean lies 30.4 ps (SS), 18.1 ps (TT) and 8.3 ps
(FF) after the core tree's. The top balances its own clock to the block with
these figures. The flow's report of R10 gives 23.5 ps more on the SS tree
(340.0 ps core mean), because it counts the BUFx4 driver at the port.
Every core register lies within 26.3 ps of the core mean at SS, 18.5 ps at
TT and 14.8 ps at FF. The ten SRAM clock pins lead the core mean by 37.3 to
53.1 ps at SS, 25.8 to 34.6 ps at TT and 19.6 to 24.9 ps at FF, an estimate
on the SRAMs' typical view, and their inputs meet hold by at least 16.0 ps
at FF.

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
     - 250 ps
     -
   * - ``lite_rst_n``
     - lite_clk
     - 600 ps
     -

The four ready outputs (``s_axis_tready``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``) are each a register ANDed with the
domain's reset, so they are the only paths from an input to an output. The
reset budgets of release 2.0 leave room for that gate: 226 ps from ``rst_n``
to ``s_axis_tready`` and 337 ps from ``lite_rst_n`` to the AXI4-Lite readies,
after uncertainty. Release 1.2 allowed 350 and 900 ps, which the 900 MHz
periods no longer leave. The top meets the tighter budgets with each
reset's last register placed next to the block's west edge, close to the
reset pin, and no logic between it and the pin.

Power
-----

The block has one supply, VDD and VSS. The top feeds it at points on the
block's M7 straps, on a 50 um lattice for each net, with the VSS lattice
offset by 25 um from the VDD lattice in both directions. A lattice point is
a feed point where it lies on an M7 strap of its own net, which gives 22
points on VDD and 16 on VSS on the compact outline of release 3.0 (29 and
20 on the outline of releases 1.0 to 2.1). The grid stage writes them, and
the generated table at the end of this page lists them. The block draws nothing from M8
or M9 and has no shape on those layers or on V7 and V8.

The drop from the feed points to the cells is at most 3% of the supply,
counted from the top's bumps, so the block's own drop and the drop in the
chip grid above the feed points add up. The block's own static drop is
1.32% (9.2 mV at 0.7 V) on the worse rail, VSS, at 44.5 mW (R28). That
leaves 1.68% (11.8 mV) for the chip grid between the bumps and the
feed points. It is an estimate, because 26.6 mW of that power is the SRAMs',
from their typical view and a fixed addition.

The power is the sign-off's, at corner TT (0.7 V) on the bench's workload
run with ``clk`` at 1.111 ns. That run loads the 64 keyframe poses, sends 40
factors at the full rate of one every 426 cycles and drains the accumulator
once, in 22.6 us: 1.77 M factors, 2.8 M pose loads and 44 thousand drains a
second over the run. Between its 10th and 30th factor records the block
runs at the full factor rate of 2.11 M a second and draws 45.72 mW
(``signoff/feu_compact_full_rate.toml``, run R29).

Each SRAM is clocked through a clock gate enabled by its chip enable, so
its clock pin toggles only in a cycle with a read or a write. The SRAMs'
Liberty view charges 1.345 pJ on each clock edge, rising and falling, so
a macro costs 2.69 pJ an access and nothing between accesses, where the
free-running clock of release 2.0 cost it 2.42 mW. The sign-off configuration
adds ``power.macro_mw`` (2.5 mW for each fakeram7_64x256) on top of Liberty's
figure, not in its place: 25.0 mW for the ten, in the block's total and in
the SRAM group, but not in the internal, switching and leakage figures,
which are Liberty's alone. Without the SRAMs' internal (clock pin) power the
block draws 44.1 mW. Note that the saving on the SRAMs is partly the
view's: a compiler macro that gates its own clock with its chip enable would
draw less when deselected than this view charges, so a top that uses such a
macro's own view will see less difference between 2.0 and 2.1 there. The
table Power by part at the end of this page gives the split by group, by
kind and by SRAM. It is generated from the sign-off report of R28, and
``make views`` fails if it differs from the report of the run the views
are built after. Earlier releases' figures stand in their own sections.

Scan
----

Eight chains are stitched in placement order, each from ``scan_in[k]`` to
``scan_out[k]``, and once the clock trees are built the flops of each chain
are ordered by their leaf clock net. A chain's own flops, its length and its
ends do not change with the order. ``scan_en`` high selects shift. It also enables every clock
gate, so every flop shifts. In shift both clock ports carry the tester clock
in phase at up to 100 MHz (10 ns). The shift constraints budget 2 ns at
every port.

.. list-table:: Scan chains (R10 netlist)
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latch
     - ``scan_out`` against ``scan_in``
   * - 0
     - 2,064
     - ``scan_lockup_0``
     - true
   * - 1, 2
     - 2,064
     -
     - true
   * - 3 to 7
     - 2,063
     -
     - inverted

The lite domain's flops come first in chain 0, and a DLLx1 lockup latch
(``scan_lockup_0``) sits where the chain passes from the lite_clk flops to
the core_clk flops. The scan flops have only QN, so the polarity of a chain
follows its flops and the inverters on its links. The last column gives
what ``tests/cases/netlist_scan.py`` finds in ``netlist/feu.v``.

In shift the top times the chains' ends against the tester clock, with the
period of ``sdc/feu_shift.sdc`` (10,000 ps on ``clk`` and ``lite_clk``) and
the shift models ``lib/feu_shift_*.lib``. It must check the setup and hold
of every ``scan_in`` port and of ``scan_en``, and the late and early
clock-to-output delay of every ``scan_out`` port against the tester's
strobe. ``scan_in[0]`` goes to a lite_clk flop, the other scan inputs and
every ``scan_out`` come from core_clk flops. The table gives the worst arcs
of the shift models, in ps from the clock edge at the clock port, with the
clock-to-output delays derated by 0.95 (early) and 1.05 (late).

.. list-table:: Scan arcs of the shift models (``check/arcs_shift_*.txt`` of ``make views`` on the R10 layout)
   :header-rows: 1

   * - Corner
     - ``scan_in`` setup
     - ``scan_in`` hold
     - ``scan_out`` late
     - ``scan_out`` early
     - ``scan_en`` setup
     - ``scan_en`` hold
   * - SS
     - 96.2
     - 211.8
     - 773.9
     - 445.6
     - 275.7
     - 213.6
   * - TT
     - 34.8
     - 170.6
     - 541.2
     - 321.3
     - 173.0
     - 167.2
   * - FF
     - -0.8
     - 149.5
     - 411.7
     - 251.3
     - 133.3
     - 142.8

The shift constraints hold no case value on ``scan_en``. With 1 on its test
enable a clock gate passes no rising edge in the timer, and its registers
would go untimed. Both inputs of each scan flop are therefore timed in shift,
and the shift models have every arc of the func models plus the setup and
hold of ``scan_en`` (2,580 arcs against 2,572). ``make views`` fails when a
shift model or the netlist lacks a setup or hold arc on a ``scan_in`` port
or a clock-to-output arc on a ``scan_out`` port.

Spare cells
-----------

The base layers hold 61 groups of spare cells for metal-only fixes, 1,403
cells and 211.7 um2 in all, 1.73% of the standard-cell area (R10). Each
group has the same 23 cells in two abutted rows about 6.5 um wide: four
SDFHx1 flops, two NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1,
two AO22x1, XOR2x1, XNOR2x1, AND2x2, OR2x2, two INVx2, a BUFx6f and the
group's TIELOx1 and TIEHIx1. ``doc/plan.rst`` (Spare cells) gives the reasons
for the mix and for the reach below.

Every register of the block lies within 60 um (Manhattan, between cell
centres) of a spare of each kind, and every control register outside the
macros' channels within 25 um.
On the routed layout the worst distances are 54.2 um and 20.3 um (R10).
No group lies in the notch, over or in front of an SRAM, in the factor
buffer's or the pose store's channel, or within 8 um of a pin.

A fix finds its cells by name. Group k is ``spare_gNNN`` with NNN = k in
three digits, counted from the southmost row and west to east. Its cells are
``spare_gNNN_<kind>_<i>`` (kinds flop, nand2, nor2, aoi21, oai21, aoi22,
oai22, ao22, xor2, xnor2, and2, or2, inv, buf) and its ties
``spare_gNNN_tielo`` and ``spare_gNNN_tiehi``, which drive the nets
``spare_gNNN_lo`` and ``spare_gNNN_hi``. Every spare input is on one of
these two nets, and every spare output is open. ``spares/feu_spares.csv`` in
the view set lists each group's centre, cells and area, and the routed
netlist and DEF hold every cell with its place. The cells are FIXED and
marked do-not-touch in the database.

The spare flops are tied off: CLK, D, SE and SI are on the group's low tie,
and they belong to no scan chain. A fix that uses one connects CLK to the
nearest leaf net of the core tree and, for a reset, puts a spare AND2 or
NOR2 in front of D, since the design resets synchronously. The spares draw
only leakage, and no sign-off check needed an entry for them.

Release 4.1
-----------

Release 4.1 is release 4.0's part, ``feu_kf256``, laid out again. The RTL,
the synthesized netlist, the registers, the interface, the clocks and the
port and reset budgets are 4.0's, and so is everything that software sees.
The top takes the new set of views.

What stays for the top
~~~~~~~~~~~~~~~~~~~~~~

The abstract is unchanged for the top: its outline, notch, 646 pins and
supply straps are 4.0's, which are release 2.1's (``make abstract-check-2-1``
on 4.1's LEF). The M7 feed points stand at 2.1's 29 places on VDD and 20 on
VSS, and the power, at 46.0 mW at TT on the workload, and the static drop,
1.51%, are 4.0's within 0.1 mW and 0.01 points.

What is new
~~~~~~~~~~~

The netlist, the parasitics and the timing models are new: the cells are
placed and routed again, with 79,258 cells against 4.0's 78,971 and 1,861 hold
buffers against 1,996. At SS, against 4.0's func models, the port arcs of
the 4.1 models move as follows (``scripts/compare_models.py`` on the two
``feu_ss.lib`` at the loads of the model SDC):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Moved (ps)
     - Mean (ps)
   * - Clock to output, 1,236 arcs
     - -231.5 to +198.5
     - -25.1
   * - Setup, 660 arcs
     - -121.4 to +236.3
     - +25.1
   * - Hold, 660 arcs
     - -208.5 to +103.1
     - -19.5
   * - Reset gates (combinational), 16 arcs
     - -0.6 to +15.4
     - +5.4

The core tree's mean at SS is 26.6 ps earlier than 4.0's (365.5 against
392.1 ps), which shortens the clock-to-output arcs on average. The largest
moves are on single bits whose registers changed place. ``m_axis_tdata``
leaves up to 826.6 ps after the clock edge at SS (4.0: 865.0 ps) and
``m_axis_tvalid`` up to 712.5 ps (4.0: 715.6 ps). The scan ports move most,
since the chains are stitched again on the new placement: ``scan_in[5]``'s
setup arc goes from -142.5 to +93.8 ps and its hold arc from 252.9 to
44.4 ps. The reset gates' arcs grow by up to 15.4 ps, from 88.7 to 104.1 ps
for ``rst_n`` to ``s_axis_tready``.

The seam
~~~~~~~~

The accumulator's middle pair, ``u_acc_1`` and ``u_acc_2``, now abut: the
east edge of one touches the west edge of the other, where neither has a
signal pin, and their obstructions make one shape. In 4.0 they stood 14 nm
apart, which the router counted as four spacing faults. A chip that merges
the memories' own layout must check that the memory allows two instances to
abut on those edges. If it does not, the layout can stand the pairs one die
grid step apart (0.446 um, with a hard placement blockage between them) with
one setting, at the cost of a new layout.

Release 4.0
-----------

Release 4.0 is a second part, ``feu_kf256``, built from the same RTL with
the define ``FEU_KF256``. It is the 900 MHz evaluator of release 3.0 with a
pose store and an accumulator four times as deep, for a window of 256
keyframes, and it takes the slot of release 2.1 on the chip. The
64-keyframe part (``feu_compact``, release 3.0) is unchanged, register for
register. Figures in this section come from run R35, the clean-checkout
sign-off of ``feu_kf256``, and from the views built on its layout (R36),
unless noted.

What stays for the top
~~~~~~~~~~~~~~~~~~~~~~

A top that was laid out for release 2.1 keeps its floorplan, pin wiring and
power feeds. The table lists what 4.0 holds to earlier releases.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Release 4.0
     - Held to
   * - Die and notch
     - 311.040 x 207.360 um (64,497 um2), notch from (202.176, 125.280) to
       (311.040, 207.360), 108.864 x 82.080 um
     - release 2.1
   * - LEF blockages on M1 to M7
     - (0, 0) to (311.040, 125.280) and (0, 125.280) to (202.176, 207.360)
     - release 2.1 (``make abstract-check-2-1``)
   * - Pins
     - all 646 at their release 1.2 places, edges, layers and order
     - ``flow/pin_places_1_2.csv`` (pin check in place mode)
   * - M7 feed points
     - 29 on VDD and 20 on VSS
     - release 2.1 (``flow/feed_points_2_1.toml``, ``make feed-places-check``)
   * - Clocks
     - ``clk`` at 1.111 ns, ``lite_clk`` at 2.222 ns divided from it,
       10 ns in shift
     - release 3.0
   * - Resets, port budgets
     - as in the sections Resets and Port timing above
     - release 3.0
   * - Scan plan
     - eight chains within 2%, placement order, lockup latch in chain 0
     - release 3.0
   * - AXI4-Lite map
     - every address and field of release 3.0, CAPABILITY[15:8] excepted
     - release 3.0

The pin check compares every pin's rectangle with release 1.2's routed
layout and is seen to fail on a moved pin (its negative). The feed point
check holds the grid's M7 points to the places that 2.1's sign-off listed,
and the abstract check rebuilds 2.1's LEF from its release commit and
compares outline, notch, pins and supply straps with the new one. On R35's
layout the pin and feed point checks pass, and the abstract equals 2.1's:
outline, 646 signal pins, 2 supply pins and 14 blockage rectangles. The pins group along the edges
as in 2.1:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (um)
   * - ``s_axis_*`` (259)
     - west
     - y 4.140 to 122.124
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``
     - west
     - y 123.132 to 137.292
   * - ``lite_clk``, ``lite_rst_n``, ``s_axil_*`` (106), ``irq``
     - west
     - y 138.300 to 203.196
   * - ``scan_out[7:0]``
     - south
     - x 150.300 to 158.288
   * - ``m_axis_*`` (259)
     - south
     - x 160.284 to 215.292

The feed points lie on the 50 um lattice of each rail, VSS offset by 25 um:

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - VDD (29)
     - 5.52, 55.52, 105.52, 155.52, 205.52, 255.52, 305.52
     - 3.68, 53.68, 103.68, and 153.68 and 203.68 for x up to 155.52
   * - VSS (20)
     - 30.52, 80.52, 130.52, 180.52, 230.52, 280.52
     - 28.68, 78.68, and 128.68 and 178.68 for x up to 180.52

Macros
~~~~~~

The block holds ten macros, as before, but six of them are now the deeper
fakeram7_256x256. The kit's views of the two types differ only in depth,
height and two address bits. Both are typical-only, with the same timing
arcs, and every signal pin sits on M4 along the macro's west edge.

.. list-table::
   :header-rows: 1

   * - Type
     - Instances
     - Size (um)
     - Signal pins
   * - fakeram7_256x256
     - ``u_pose_store.u_pose_a.u_ram``, ``u_pose_store.u_pose_b.u_ram``,
       ``u_acc.u_acc_0.u_ram`` to ``u_acc.u_acc_3.u_ram``
     - 33.25 x 84.0 (2,793 um2)
     - 523
   * - fakeram7_64x256
     - ``u_factor_buf.u_factor_0.u_ram`` to ``u_factor_buf.u_factor_3.u_ram``
     - 33.25 x 46.8 (1,556 um2)
     - 521

The macros take 22,982 um2 (2.1: 15,561 um2). The accumulator's four stand
in a row along the north edge of the northwest part, turned R180 and MX so
that their address, enable and clock pins face the logic under the row.
The factor buffer keeps 2.1's two columns of two at the west end of the
south leg, and the pose store's two stand side by side at the east end
(``doc/plan.rst``, Floorplan). None of this changes the abstract, which
shows only the L.

Power and drop
~~~~~~~~~~~~~~

The power budget is the 900 MHz part's, at most 55 mW at TT on the
workload, because the part takes the same slot and the same feed points.
The sign-off of ``feu_kf256`` gives 46.0 mW at TT on the bench's workload
run (R35): 26.7 mW in the ten SRAMs, 7.1 mW in the registers, 4.3 mW in
the clock network and 8.0 mW in the logic.

Every macro counts at the specification's 2.5 mW, the deeper type too.
The placement stage's estimate of power and drop takes ``layout(macro_mw)``
(2.5 mW in ``flow/layout_settings_kf256.tcl``) in place of each macro's
Liberty power. The sign-off adds ``power.macro_mw`` (2.5 mW for each type
in ``signoff/feu_kf256.limits.toml``) on top of the Liberty figure, 25.0 mW
for the ten macros as in 3.0. The kit's Liberty views give both types the
same figures at 0.7 V typical:

.. list-table::
   :header-rows: 1

   * - Liberty figure
     - fakeram7_64x256
     - fakeram7_256x256
   * - Clock pin, each edge, rising and falling
     - 1.345 pJ
     - 1.345 pJ
   * - Each input pin (``ce_in``, ``we_in``, ``addr_in``, ``wd_in``), each
       transition
     - 0.013 pJ
     - 0.013 pJ
   * - Leakage
     - 128.9 uW
     - 128.9 uW

Each macro's clock is gated by its chip enable (release 2.1), so a macro
costs 2.69 pJ of clock power in a cycle with an access and none in between.
Nothing in these figures grows with the macro's depth. A top that has real
models of the two macros must rescale the block's figure: take out the
25.0 mW of the configured addition and the SRAMs' Liberty power, then add
its own figure for each of the six 256x256 and four 64x256 macros.

The static drop at R35 is 1.50% (10.5 mV) on VSS, at the clock leaf in the
front end's strip at (295.1, 118.8), and 1.26% (8.8 mV) on VDD, fed at
2.1's 29 and 20 points. The worse rail leaves 1.50% of the 3% for the chip
grid between the bumps and the feed points, where release 2.1's routed
block left 1.93%. A top built for 2.1 must check that its grid drop stays
within that smaller share.

Clocks and resets
~~~~~~~~~~~~~~~~~

The clocks, reset budgets and port budgets are unchanged. The trees are
built anew for the new layout, and the flow's clock report (``make
layout-reports``) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - R35 (4.0)
     - R24 (2.1)
   * - Core tree at SS, earliest, mean, latest (ps)
     - 372.7, 392.1, 409.2
     - 312.3, 336.7, 364.8
   * - Core tree at FF (ps)
     - 219.9, 230.6, 243.9
     - 189.2, 203.5, 223.1
   * - Lite mean against the core mean, SS and FF (ps)
     - -5.7, -11.8
     - +6.6, -8.3
   * - SRAM lead at SS (ps)
     - 42.6 to 50.1
     - 18.8 to 99.9

Every register is within 19.4 ps of the core mean at SS and 13.3 ps at FF,
and the lite mean is within 10 ps of the core's at SS. The core tree's mean
is 55 ps later than 2.1's at SS, so the top must balance its clocks to the
insertion delays of the 4.0 models. The reset-to-ready gates pass their
check (``make reset-gate-check`` and its probe) with +58.1 ps of setup on
``rst_n`` and +3.1 ps of hold on ``lite_rst_n`` at FF.

Timing models
~~~~~~~~~~~~~

The 4.0 models must replace 2.1's. Every input of the block still lands in
a register and every output still leaves one, so no port arc gains or
loses a stage, and the port budgets are those of 2.1. The arcs move for two
reasons.

- Every port register has a new place and a new clock branch, and the core
  tree's mean at SS is about 62 ps later than in 2.1 (table above). Clock
  to output arcs can be expected to grow by about that much and setup
  arcs to shrink by it, before any change in the paths themselves.
- ``m_axis_tready`` now reaches the drain's record stage. At 256 keyframes
  a drain's beats pass through a register stage in ``u_acc`` before the
  outbound port, and the outbound port's ready is also the advance of that
  stage. The stage stands with the accumulator in the northwest part, so
  the setup arc of ``m_axis_tready`` lengthens with that wire.

The pose store's reads and its new write stage lie between registers
inside the block, and no port arc passes through them. The write stage
takes its data from the inbound port's header register, not from
``s_axis_tdata``.

At SS, against 2.1's func models (rebuilt from commit c38f88e), the port
arcs of the 4.0 models move as follows (``scripts/compare_models.py`` on the
two ``feu_ss.lib`` at the loads of the model SDC):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Moved (ps)
     - Mean (ps)
   * - Clock to output, 1,236 arcs
     - -26.6 to +337.6
     - +158.6
   * - Setup, 660 arcs
     - -189.1 to +225.8
     - -52.4
   * - Hold, 660 arcs
     - -191.3 to +182.8
     - +42.5
   * - Reset gates (combinational), 16 arcs
     - -2.4 to +4.6
     - +1.3

The largest move: ``m_axis_tdata`` leaves up to 865 ps after the clock edge
at the port at SS (2.1: 551 ps). The outbound FIFO stands in the band
under the accumulator's row, about 105 um from the south pins, and its worst bit keeps 120 ps of the port budget
(``m_axis_tdata[131]``, R35's port report). ``m_axis_tvalid`` leaves up to
716 ps (2.1: 506 ps). The inbound data's setup arcs reach -176.6 to
+25.8 ps (2.1: -127.0 to -5.9 ps) and their hold arcs 244.4 to 281.2 ps.
The scan ports' arcs move by up to 226 ps with the new chains, and
``scan_in[6]`` has a hold arc of -23.3 ps. Every port arc of the six models
agrees with the routed netlist within 2 ps or 0.5% (``make views``, R36).

What changes for software
~~~~~~~~~~~~~~~~~~~~~~~~~

Pose IDs are P bits wide, and every header field that holds a pose ID or
the factor tag moves with P. The 64-keyframe part has P = 6, as before,
and ``feu_kf256`` has P = 8, so its factor tag is 12 bits.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Field
     - 64-keyframe part (3.0)
     - ``feu_kf256`` (4.0)
   * - Pose header (0x1), pose ID
     - [5:0]
     - [7:0]
   * - Factor header (0x2) and factor record header (0x5), pose ID i
     - [5:0]
     - [7:0]
   * - Same headers, pose ID j
     - [11:6]
     - [15:8]
   * - Same headers, factor tag
     - [27:12], 16 bits
     - [27:16], 12 bits
   * - Drain record header (0x6), pose ID
     - [5:0]
     - [7:0]

``interface.rst`` (Inbound packets) works one header through both
parts. Software written for the 64-keyframe part must not drive the new
part unchanged: its tag bits [3:0] would land in pose ID j, and most
factors would name the wrong pose or be dropped as unloaded. A tag counter
must wrap at 4,096.

A drain now sends 256 records, for pose IDs 0 to 255 in order, which is 1,024
beats (3.0: 64 records, 256 beats). Factors behind the drain add nothing until
the drain has completed, which is when its last beat enters the outbound
port's two-beat FIFO (``interface.rst``, Registers), so the drain holds them
for at least 1,024 core cycles (1.14 us) even with the sink always ready.
Records of poses that received nothing since the last drain or core reset are
zeros, as before.

The register map keeps every address and field, and only the pose-slot
field of CAPABILITY reads differently:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - 64-keyframe part (3.0)
     - ``feu_kf256`` (4.0)
   * - CAPABILITY
     - [7:0] LANES
     - 3
     - 3
   * - CAPABILITY
     - [15:8] pose slots K modulo 256
     - 0x40
     - 0x00
   * - CAPABILITY
     - [23:16] factor slots
     - 64
     - 64
   * - CAPABILITY
     - [31:24] version
     - 0x02
     - 0x02
   * - CAPABILITY
     - whole word
     - 0x0240_4003
     - 0x0240_0003

The version is 0x02 in both parts, so it does not tell them apart.
Software reads CAPABILITY[15:8] before it builds its first header: 0x40
means 64 pose slots and P = 6, and 0 means 256 slots and P = 8.

The inbound port lowers ``s_axis_tready`` for at least one cycle after the
last beat of every packet, so the first beat of the next packet is taken
two cycles after that last beat at the earliest. The gap is the same in
both parts (the 64-keyframe RTL is 3.0's, R30) and is now stated in
``interface.rst`` (Ordering). A source that streams one-beat pose packets
back to back therefore loads the 256 poses in no fewer than 511 cycles,
even with the fence open.

What the top must redo
~~~~~~~~~~~~~~~~~~~~~~

- Read the 4.0 abstract in place of 2.1's. The outline, notch, pins and
  supply straps are 2.1's, so the block's place, its pin wiring and the
  feature tracker's column stay.
- Read the 4.0 timing models, netlists and parasitics, and balance the
  top's clocks to their insertion delays.
- Plan the chip grid's share of the drop with the 4.0 figure (Power and
  drop above).
- Rescale the block's power if the top has its own macro figures.
- Regenerate the tester's patterns for all eight chains from the 4.0
  netlist, since the chains are stitched anew.
- Select the part in software by CAPABILITY[15:8] and build headers with
  its P.

Release 3.0
-----------

Release 3.0 is release 2.1 on a compact outline: the same function and
registers (CAPABILITY version 0x02), clocks, port and reset budgets, clock
gates, scan plan and spare plan, with a new floorplan, layout, pins and
feed points. A new outline is a new abstract, so the top must take the 3.0
set whole. Figures in this section are from runs R28 and R29 unless noted;
the generated tables at the end of this page are those of 3.0.

Outline, notch and pins
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Releases 1.0 to 2.1
   * - Die (bounding box)
     - 272.160 x 181.440 um, 49,381 um2
     - 311.040 x 207.360 um, 64,497 um2
   * - Notch
     - (177.120, 108.000) to (272.160, 181.440), 95.040 x 73.440 um
     - (202.176, 125.280) to (311.040, 207.360), 108.864 x 82.080 um
   * - LEF blockages on M1 to M7
     - (0, 0) to (272.160, 108.000) and (0, 108.000) to (177.120, 181.440)
     - (0, 0) to (311.040, 125.280) and (0, 125.280) to (202.176, 207.360)

The notch is smaller in absolute size, so the feature tracker's SRAM column
must now fit in 95.04 x 73.44 um. Every pin
has moved; each edge keeps 1.2's order and layers, and no pin stands on a
notch side. The groups now span:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (um)
   * - ``s_axis_*`` (259)
     - west
     - y 4.140 to 104.844
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``
     - west
     - y 105.852 to 120.012
   * - ``lite_clk``, ``lite_rst_n``, ``s_axil_*`` (106), ``irq``
     - west
     - y 121.020 to 177.276
   * - ``scan_out[7:0]``
     - south
     - x 111.420 to 119.440
   * - ``m_axis_*`` (259)
     - south
     - x 121.404 to 176.412

``flow/pin_places_3_0.csv``, generated from the release layout, gives every
pin's rectangle; later releases hold their pins to it.

Feed points
~~~~~~~~~~~

The lattice rule is unchanged (50 um for each rail on the M7 straps, VSS
offset by 25 um), so on the smaller die the top feeds the block at 22 points
on VDD and 16 on VSS (2.1: 29 and 20):

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 11.08, 61.08, 111.08, 161.08, 211.08, 261.08
     - 3.22, 53.22, 103.22, and 153.22 for x up to 161.08
   * - VSS
     - 36.08, 86.08, 136.08, 186.08, 236.08
     - 28.22, 78.22, and 128.22 and 178.22 for x up to 136.08

Power and drop
~~~~~~~~~~~~~~

The block draws 44.5 mW at TT on the workload (2.1: 44.8 mW), 44.1 mW
without the SRAMs' internal power, and 45.72 mW at the full factor rate.
The cells other than the SRAMs draw 17.8 mW (2.1: 18.1 mW), of which the
clock network takes 3.9 mW (2.1: 4.4 mW). With fewer feed points the
static drop is 1.32% on VSS and 1.16% on VDD (2.1: 1.07%), which leaves
1.68% of the 3% for the chip grid.

Clocks and resets
~~~~~~~~~~~~~~~~~

The mean insertion delay at the registers is 353.0 ps (core) and 347.9 ps
(lite) at SS, 205.9 and 197.3 ps at FF (2.1: 336.7 and 343.4 ps, 203.5 and
195.3 ps), from the flow's clock report (``make layout-reports``). The
sign-off gives 352.5 and 346.9 ps at SS, 258.2 and 251.4 ps at TT and
206.2 and 196.9 ps at FF. Every core register lies within
18.1 ps of the core mean at SS and 9.9 ps at FF. The SRAM clock pins lead
the core mean by 46.5 to 72.4 ps at SS and 21.3 to 42.9 ps at FF. The
reset budgets are unchanged; the gate paths have +69.5 ps (``rst_n``) and
+192.6 ps (``lite_rst_n``) of setup at SS and +4.9 ps of hold at FF, with
no hold buffer or delay cell on a gate's branch.

Timing models
~~~~~~~~~~~~~

The 3.0 models must replace 2.1's. At SS, against 2.1's func models, the
functional ports' clock to output arcs moved by -68.6 to +163.0 ps (mean
+5.4 ps), their setup arcs by -102.1 to +63.4 ps (mean -14.6 ps) and their
hold arcs by -31.1 to +29.9 ps; the reset gates' combinational arcs moved
by -8.8 to +3.6 ps (the arc tables of ``make views`` in R25 and R29). The
largest move: ``m_axis_tdata`` leaves up to 684 ps after the clock edge at
the port at SS (2.1: 551 ps): the outbound FIFO register that drives bit
143 reaches its pin through three INVx1 repeaters, with 250 ps of the port
budget to spare. The scan ports' arcs moved by up to 243 ps with the new
chains. Every port arc of the six
models agrees with the routed netlist within 2 ps or 0.5%; the largest
difference is 2.30 ps (0.43%) on the clock to output arc of
``scan_out[0]`` at SS.

What the top must redo
~~~~~~~~~~~~~~~~~~~~~~

- Read the new abstract (``lef/feu.lef``) and place the block and the
  feature tracker's column around the smaller notch.
- Connect the pins at their new places and the feeds at the 38 points
  above.
- Read the new timing models, netlists and parasitics, and balance the
  top's clocks to the new insertion delays.
- Regenerate the tester's patterns for all eight chains from the 3.0
  netlist: the chains are stitched anew.

Release 2.1
-----------

Release 2.1 is release 2.0 with clock gating for power: the same function
and registers (CAPABILITY version 0x02), clocks, outline, pins, macros, grid
and feed points, and a new layout. Figures in this section are from run R24
unless noted; it lists what the top sees change from 2.0. The generated
tables at the end of this page are those of 2.1.

Power and drop
~~~~~~~~~~~~~~

The block draws 44.8 mW at TT on the workload (2.0: 73.6 mW), 44.4 mW
without the SRAMs' internal power (2.0: 49.4 mW), and 46.0 mW at the full
factor rate. The cells other than the SRAMs draw 18.1 mW (2.0: 23.1 mW), of
which the clock network takes 4.4 mW (2.0: 5.4 mW). The static drop is
1.07% on the worse rail (2.0: 1.91%), which leaves 1.93% of the 3% for the
chip grid. Part of the saving is the SRAM view's, as the section Power says.

Clock gates and scan
~~~~~~~~~~~~~~~~~~~~

The block now has 419 clock gates (2.0: 239), all ICG cells: one in front of
each SRAM's clock pin, three that stop the pipelines on a stall and 406 on
register banks. Every gate's test enable is ``scan_en``, so in shift mode
every gate is open and the chains and SRAMs are clocked as before. In
capture (``scan_en`` low) each gate follows its functional enable, which the
pattern generator must model from the netlist: a capture cycle clocks a
gated bank only where its enable is high. The chains are stitched anew and
hold 2,064 flops each with the lockup latch in chain 0, so the tester's
patterns must be regenerated for all eight chains from the 2.1 netlist.

Clocks and resets
~~~~~~~~~~~~~~~~~

The mean insertion delay at the registers is 336.7 ps (core) and 343.4 ps
(lite) at SS, 203.5 and 195.3 ps at FF (2.0: 319.6 and 319.3 ps, 186.8 and
181.5 ps); the lite mean trails the core mean by 6.6 ps at SS. The reset
budgets are unchanged. The gate paths have +65.3 ps (``rst_n``) and
+193.7 ps (``lite_rst_n``) of setup slack at SS and +10.5 and +6.0 ps of
hold slack at FF, with no hold buffer or delay cell on a gate's branch.

Timing models
~~~~~~~~~~~~~

The 2.1 models must replace 2.0's. At SS, against 2.0's func models, the
functional ports' clock to output arcs moved by -86.9 to +103.7 ps (mean
+44.8 ps), their setup arcs by -126.8 to +189.2 ps and their hold arcs by
-3.3 to +99.5 ps; the reset gates' combinational arcs moved by -8.7 to
+6.9 ps (figures of run R25). The largest moves: ``m_axis_tdata`` leaves up
to 104 ps later (551 ps at SS), because the outbound port register is now
clocked through its gate, and ``lite_rst_n`` needs 189 ps more setup
(497.9 ps), because it now opens the lite banks' gates at reset. Both stay
inside the port budgets. The scan ports' arcs moved by up to 213 ps with the
new chains. Every port arc of the six models agrees with the routed netlist
within 0.9 ps, the setup arc of ``lite_rst_n``, which missed in 2.0,
included.

The views are now written and checked with the timer taking a gate's inputs
that carry one signal one by one, as the sign-off's timer does. With the
layout tool's default, which takes such inputs as switching together, its
model writer paired that correction with other conditional arcs of the cell
than its timer: on R24's layout the hold arc of ``rst_n`` for a falling
input came out 5.7 ps (SS), 3.7 ps (TT) and 2.7 ps (FF) above the netlist,
through an AO33 whose arcs from B1 carry corrections of 1.2 to 17.8 ps. The
2.0 miss on ``lite_rst_n``, through an AO32, is of the same kind: on 2.0's
layout an SS model written with the new setting agrees on that arc (R25).

Release 2.0
-----------

Release 2.0 is the same block for a faster part: ``clk`` at 900 MHz and
``lite_clk`` at 450 MHz at SS, scan shift at 100 MHz as before. Its function
and registers are those of release 1.2 (CAPABILITY version 0x02). It is a
new layout on the same outline, with the same pins, macros, grid and feed
points, so the top's floorplan and grid stay as they are. Figures in this
section are from run R19 unless noted. This section lists what the top sees
change from 1.2. The sections above still give 1.1's and 1.2's figures
where they name runs R08 to R12; 2.0's own generated tables stand at its
commit.

Clocks
~~~~~~

The top must deliver ``clk`` at 1.111 ns and ``lite_clk`` at 2.222 ns,
divided by two from ``clk`` as before, within 20 ps of each other. The lite
tree is now balanced to the core tree at SS, so paths between the domains
see about the same clock arrival at both ends.

.. list-table:: Mean insertion delay at the registers, routed (R19)
   :header-rows: 1

   * - Tree
     - SS (ps)
     - FF (ps)
   * - core_clk, 16,272 registers
     - 319.6
     - 186.8
   * - lite_clk, 238 registers
     - 319.3
     - 181.5
   * - lite minus core
     - -0.3 (1.2: +34.4)
     - -5.3 (1.2: +9.5)

A top that balances its clock tree to the block's clock pins must take the
2.0 models, whose clock latencies differ from 1.2's as the table shows.

Resets
~~~~~~

The reset budgets are tighter: ``rst_n`` must arrive at most 250 ps after
the mean clock arrival at the block's registers (1.2: 350 ps), and
``lite_rst_n`` at most 600 ps (1.2: 900 ps). Each gates its domain's ready
outputs through one gate, which stays combinational, so these budgets are
what the block leaves for the top. The top meets them with the last
register of each reset synchronizer placed next to the block's west edge, in
front of the reset pin, with no logic between the register and the pin.
The budgets count from the block's mean register clock arrival, so the
top's tree must bring that register's clock no later than the block's
registers see theirs. On the
routed block the gate paths have +66.5 ps (``rst_n``) and
+196.1 ps (``lite_rst_n``, worst of the three readies) of setup slack
at SS and +10.9 and +11.9 ps of hold slack at FF, with no hold
buffer or delay cell on the gate's branch of either reset
(``make reset-gate-check``).

Timing models
~~~~~~~~~~~~~

The 2.0 models must replace 1.2's. Being a new layout, every port arc
moves. At SS, against 1.2's func models, the functional ports' clock to
output arcs moved by -147.1 to +52.8 ps (mean -56.9 ps), their setup arcs by
-125.3 to +80.3 ps, their hold arcs by -93.5 to +1.8 ps, and the reset
gates' combinational arcs by -59.4 to -5.8 ps. The output arcs fell most
because every port buffer now stands at its pin. The scan ports' arcs moved
by up to 204 ps, since the chains' ends are new. At FF the moves are about
half as large. The top must time its paths to the block again with the 2.0
models.

The models' own check against the routed netlist (``make views``) passes at
FF and fails at SS and TT on one arc each, in both modes: the setup arc of
``lite_rst_n`` for a falling input is 4.8 ps (SS) and 2.5 ps (TT) larger
than the routed netlist gives. Every other arc agrees within 1 ps. The
difference comes from the layout tool's model writer, which takes one cell
arc on the reset's path into the error-count copies slower than the same
tool's timer (run R18). It makes the model ask for more setup than the
block needs, so a top that uses the models as they are is safe; it need add
no margin to any arc. (R16's layout had needed 8 ps at SS on three outputs,
whose buffers stood away from their pins.)

Power
~~~~~

The block draws 73.6 mW at TT on the workload with ``clk`` at 1.111 ns
(1.2: 68.3 mW at 1.25 ns). The ten SRAMs count 50.5 mW of it, 25.5 mW from
their Liberty view and 25.0 mW from the configured addition, and the cells
23.1 mW, of which the clock trees take 5.4 mW. The logic's part grew with the
clock, the SRAMs' configured part did not. The block's own static drop is
1.91% (13.4 mV) on the worse rail, which leaves 1.09% (7.6 mV) of the 3%
for the chip grid between the bumps and the feed points (1.2: 1.20%). The
power tables at the end of this page are those of R19.

Pins
~~~~

Every pin keeps its edge, layer, place and order
(``make pin-check`` against release 1.2's routed DEF, 646 pins and the
outline equal). No port path misses its budget, so no pin must move; the
worst port slack is +10.0 ps (hold at FF, ``s_axil_wdata[2]``).

Scan
~~~~

The chains are stitched anew in 2.0's placement order, so every chain's
contents and order change, and the tester's patterns must be regenerated
for all eight chains from the 2.0 netlist. The chains hold 2,064 flops
(chains 0 to 5) and 2,063 (chains 6 and 7), with the lockup latch in chain
0 as before. Chains 0 to 5 read out true and chains 6 and 7 inverted (in
1.2 chain 0 read out inverted after the change).

Spares
~~~~~~

The spares are placed anew by the plan of 1.1: 64 groups, 1,472 cells,
222.1 um2 (1.88% of the cell area at placement). Every register lies within
52.5 um of each kind and every control register within 17.5 um (the 25 um
reach holds again). The view set's spare table lists them.

Release 1.2
-----------

Release 1.2 changes two registers and nothing else at the ports. The base
layers (cells, places and every layer below M1) are those of 1.1, so the
block's outline, pins, feed points and power grid are unchanged, and the top
can take the 1.2 views in place of the 1.1 set.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Register
     - Bits
     - Change
   * - IRQ_STATUS
     - [3]
     - New: "factor buffer full", set at the lite_clk edge that first sees
       STATUS[14:8] at 64, never while the core is in reset, W1C with
       wstrb[0]. A lite reset clears it, a core reset does not.
   * - IRQ_ENABLE
     - [3]
     - New: enables IRQ_STATUS[3] into ``irq``.
   * - CAPABILITY
     - [31:24]
     - Version 0x02 (0x01 in 1.0 and 1.1).

The full rules are in ``eco/interface.patch``, which the build applies to
``interface.rst`` in the patched copy. Software that polls IRQ_STATUS with a
mask of 0x7 sees the old behaviour. Software that enables bit 3 gets one
interrupt each time the buffer fills, and clearing the bit while the buffer
stays full leaves ``irq`` low until the buffer has drained below 64 and
filled again.

The change uses 22 of the 1,403 spare cells, in groups ``spare_g054`` (6),
``spare_g056`` (11), ``spare_g057`` (1) and ``spare_g058`` (4), west of the
CSR block. ``eco/spare_map.csv`` lists each with its function and nets, and
``eco/moved_pins.csv`` the five inputs of 1.1 cells that now take a new net.
The other 1,381 spares stay tied as in 1.1. With the used cells taken out,
every register still lies within 60 um of an unused spare of each kind
(worst 54.2 um), but 15 CSR registers now lie beyond 25 um of an unused
OR2 (worst 26.9 um, ``write_data[31]``), so a further fix in the CSR block
that needs an OR2 costs more wire than the plan allows for.

Release 1.2 draws what 1.1 drew: 68.3 mW at TT on the workload with ``clk``
at 1.25 ns (R10), with a static drop of 1.80% (12.6 mV) on the worse rail.
The ten SRAMs count 47.8 mW of it, 22.8 mW from their Liberty view, nearly
all internal power on their free-running clock pins, and 25.0 mW from the
configured addition; they draw 68.3 mA of the 97.5 mA on each rail.

Only masks V1 to M4 change. M1 keeps its geometry, with the new vias'
landing shapes inside the cells' pins, and M5, M6, M7 and V4 to V6 are those
of 1.1. The table gives the shapes that differ between the 1.1 and the 1.2
GDS (``scripts/compare_masks.py``, run R12).

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Layer
     - Shapes only in 1.1
     - Shapes only in 1.2
     - XOR area (um2)
     - Mask
   * - M1
     - 82
     - 118
     - 0
     - same geometry
   * - V1
     - 82
     - 118
     - 0.065
     - new
   * - M2
     - 384
     - 485
     - 1.026
     - new
   * - V2
     - 125
     - 182
     - 0.099
     - new
   * - M3
     - 280
     - 713
     - 2.178
     - new
   * - V3
     - 28
     - 259
     - 0.124
     - new
   * - M4
     - 45
     - 420
     - 6.549
     - new
   * - V4 to M7
     - 0
     - 0
     - 0
     - as 1.1

The three new registers are lite_clk sinks on ``clknet_leaf_11_lite_clk``,
so the lite tree has 238 sinks (235 in 1.1). Its mean arrival moves by 0.3
ps at SS and 0.2 ps at FF, and it lies 34.4 ps (SS) and 9.5 ps (FF) after
the core tree's. They are in scan chain 0 between ``scratch[10]`` and
``packet_error_copy[11]``, which makes chain 0 2,067 flops long and turns
its output polarity: ``scan_out[0]`` now gives the inverse of what it gave
in 1.1. The tester's patterns for chain 0 must be regenerated.

The timing models of 1.2 are written from the 1.2 database as in 1.1 and,
as there, their delay arcs carry no on-chip variation derate while their
setup and hold arcs include the block's own 5%. The top applies its 0.95 and
1.05 derates to the block instance's delay arcs as to its own cells (section
Timing models above). The top must read the 1.2 models, because one arc
moved. ``lite_rst_n`` now also reaches the three new registers through the
spare gates, so its setup against ``lite_clk`` grows from 406 to 434 ps at
SS (+27.8 ps) and by 12.5 ps at FF, and its hold by 5.7 ps at SS. Its budget
of 0.9 ns still holds. Every other port arc of the 1.2 models lies within
4.0 ps of 1.1's at SS (clock to output of ``s_axil_rdata[6]``) and 2.6 ps
at FF, and ``irq`` still leaves its register directly (run R13).

SRAM figures
------------

The ten SRAM macros have a typical-only timing view, which the block's
timing derates by 10%. Every timing figure that includes them is an estimate.
No port arc of the models passes through an SRAM (R10), but the block's
internal paths, its minimum period and its power do.

Generated tables
----------------

The tables below are generated from the routed layouts and sign-off reports
and checked by ``make views``. The first set, up to the second "Pins by
edge", is ``feu_kf256``'s (release 4.0, R35), the second ``feu_compact``'s
(release 3.0, R28).

.. include:: integration_tables_kf256.rst

.. include:: integration_tables.rst

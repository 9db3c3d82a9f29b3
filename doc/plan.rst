Plan of the factor evaluation unit
==================================

The factor evaluation unit (``feu``) evaluates pose-graph factors for the
sparse solver of the headset SoC. For each factor it computes the SE(3) error
between the measured and the current relative pose of two keyframes, the
Jacobians of that error, the information-weighted 12x12 Hessian block and the
gradient. The off-diagonal 6x6 block and the error go to the solver on the
outbound stream; the two diagonal blocks and the two gradients are added into
per-pose accumulator entries, which a drain sends out. The block is hardened
flat on ASAP7 with the metal stack cut to M1 to M7, at 800 MHz at the slow
corner (SS, 0.63 V, 100 C). The ports, packets, records and registers are in
``interface.rst``; this document is the specification of how the block
computes them and how it is built.

Data flow
---------

.. code-block:: text

   s_axis -> feu_axis_in -+-> feu_pose_store (u_pose_a, u_pose_b)
                          +-> feu_factor_buf (u_factor_0..3)
                                   |
                     feu_front + feu_sfu   (factor k, periods k and k+1)
                                   |  hand-off half
                     feu_orf + feu_hessian (LANES x feu_fma, period k+2)
                          |                       |
                   feu_axis_out <- H_ij, e    feu_acc (u_acc_0..3) <- H_ii, H_jj, g_i, g_j
                          |                       |
                        m_axis  <--- drain records

The inbound port parses packets. A pose packet is written into both copies
of the pose store, so that the front end reads pose i from copy A and pose j
from copy B in one cycle. A factor is written beat by beat into the factor
buffer, beat n into macro ``u_factor_n`` at the tail slot. A drain takes a
slot too, as a barrier in the queue.

The evaluation runs in lockstep periods of P = floor(1280 / LANES) cycles
(320 at four lanes). At the start of every period the pipeline advances by
one factor: the front end takes the factor at the head of the buffer, the
factor that the front end finished moves on to the Hessian former, and so
on. The front end is a scalar FMA machine that runs a fixed program,
software-pipelined over two periods, so in every period it runs the first
half of factor k's program and the second half of factor k-1's. Its results
(the error, the Jacobian and adjoint terms) go into one half of a double
hand-off buffer. In the next period the Hessian former's lanes read that half
and the factor's information matrix and produce, as results finish, the words
of the outbound record and the accumulator's slice updates. A period with no
factor to take carries a bubble, which produces nothing.

The whole evaluation pipeline (front end, hand-off, lanes) stops while the
outbound port or the accumulator's input queue cannot take what the next
cycle may produce, so back-pressure loses nothing and changes no value.

Numerics
--------

Every arithmetic operation is IEEE 754 binary32 fused multiply-add
fma(a, b, c) = (+/-)a*b + (+/-)c or an addition, with these rules, which the
lanes (``feu_fma``), the accumulator's adders (``feu_fp_add``) and the model
(``model/fp32.py``) share:

- an input with a zero exponent field (zero or subnormal) is a zero of its
  sign;
- any NaN input, Inf times zero, or an infinite product plus an infinite
  addend of the other sign gives the canonical quiet NaN 0x7FC00000;
- otherwise an infinite product or addend gives that infinity;
- otherwise the exact value is formed without intermediate rounding; an exact
  zero is -0 only when product and addend are both zeros of negative sign,
  else +0;
- otherwise it is rounded to 24 significant bits, to nearest with ties to
  even, with an unbounded exponent; a rounded magnitude of 2^128 or more is an
  infinity, and one below 2^-126 a zero of the value's sign.

An addition a + b is fma(a, 1.0, b). Results are therefore independent of
how many lanes there are and of stalls.

Factor evaluation
-----------------

The error is taken with translation first, e = (rho, phi), and so are the
information matrix, the Jacobians and the Hessian. For a 3-vector x, x^ is
the skew matrix [[0, -x3, x2], [x3, 0, -x1], [-x2, x1, 0]]. R(q) is the
rotation matrix of the unit quaternion q = (w, x, y, z):

.. code-block:: text

   R(q) = [[1 - 2(y^2 + z^2), 2(xy - wz),        2(xz + wy)],
           [2(xy + wz),        1 - 2(x^2 + z^2), 2(yz - wx)],
           [2(xz - wy),        2(yz + wx),        1 - 2(x^2 + y^2)]]

For the factor's poses T_i = (q_i, t_i), T_j = (q_j, t_j) and the measurement
(phi_z, t_z), the front end computes:

1. The relative pose: q_ij = conj(q_i) * q_j and t_ij = R(q_i)^T (t_j - t_i).
2. The measured rotation: q_z = Exp(phi_z), with theta^2 = phi_z . phi_z.
   For theta^2 >= 2^-12, q_z = (cos(theta/2), sin(theta/2)/theta * phi_z),
   where sin and cos come from the SFU's table and a short polynomial, and
   1/theta from the SFU's reciprocal square root. The table step is
   n = RNDI(64/pi * theta/2), so measured angles up to 2 pi are covered.
   Below 2^-12 it uses the even series cos(theta/2) = 1 - theta^2/8 +
   theta^4/384 and sin(theta/2)/theta = 1/2 - theta^2/48 + theta^4/3840, so
   no reciprocal of a small angle is formed.
3. The error transform: q_e = conj(q_z) * q_ij and t_e = R(q_z)^T (t_ij - t_z);
   q_e is negated when its w is negative.
4. The logarithm. With q_e = (w, v) and s = v . v, the half angle is
   a = atan2(sqrt(s), w), phi = k v with k = 2a / sqrt(s). When w^2 >= s
   (a rotation of at most 90 degrees, which covers every small angle) the
   front end uses k = (2/w) Pa(s/w^2), where atan(t) = t Pa(t^2) is a fitted
   even polynomial on [0, 1] and 1/w comes from the SFU's reciprocal; no
   division by sqrt(s) is formed. Otherwise, with y = 1/sqrt(s) from the
   reciprocal square root, a = pi/2 - (wy) Pa((wy)^2) and k = 2 a y. Both
   forms are computed and the right one is selected; the reciprocal square
   root takes max(s, 1/4), so it never sees a zero.
5. rho = t_e - (1/2) phi^ t_e + gamma phi^ (phi^ t_e), with
   gamma = Pg(k^2 s / 4), where Pg is a fitted polynomial of
   (1 - a cot a) / (4 a^2) on a^2 in [0, (pi/2)^2], so gamma(0) = 1/12.
6. The hand-off: e = (rho, phi), h = e / 2, R = R(q_ij)^T and
   M = (t_ji)^ R with t_ji = -R t_ij.

The Hessian former then forms, with J_j = Jinv = I + (1/2) ad(e) and
ad(e) = [[phi^, rho^], [0, phi^]], Ad = [[R, M], [0, R]]:

.. list-table::
   :header-rows: 1

   * - Phase
     - Items
     - Each item
   * - A
     - 36
     - J_i[a][b] = -sum_k Jinv[a][k] Ad[k][b]
   * - B
     - 72
     - W[a][b] = sum_k Omega[a][k] J[k][b], J = [J_i | J_j], b in 0..11
   * - C
     - 78
     - H[a][b] = sum_k J[k][a] W[k][b], a <= b, a and b in 0..11
   * - D
     - 12
     - g[a] = sum_k W[k][a] e[k]

Every item is one chain of six FMAs in order k = 0 to 5, starting from +0:
x = fma(A_k, B_k, x), with the product negated in phase A. Jinv is made of
the constants 0 and 1 and the hand-off words +/-h, and Ad of R, M and 0, as
the formulas give; the chain multiplies by them like any other operand. The
constant 0 is +0 (0x00000000), and -h is the word h with its sign bit
inverted.
H_ij is H[0..5][6..11], H_ii is H[0..5][0..5] and H_jj is H[6..11][6..11];
g_i is g[0..5] and g_j is g[6..11]. Nothing is approximated beyond the
first-order Jinv, which is the usual form in pose-graph back ends.

Front end
---------

``feu_front`` is a scalar machine with one ``feu_fma``, the SFU, a compare
and a select, a 64-word register file f0 to f63 and a 64-word constant table
k0 to k63. Its program is one instruction per cycle for P cycles, indexed by
the period's cycle counter. The program, the constants and the SFU's tables
are generated by ``model/gen_tables.py`` from the model's own description of
the computation above, which is also what the model executes; the generated
listing is ``doc/front_program.rst``.

Instruction fields: op (NOP, FMA, SFU, CMP, SEL), function (the SFU
operation), destination (0 to 63 a register, 64 to 93 a hand-off slot),
sources a, b and c (0 to 63 a register, 64 to 127 a constant), two negate
flags and a stage bit.

.. list-table::
   :header-rows: 1

   * - Op
     - Result
     - Latency
   * - FMA
     - fma(a, b, c) with the product negated by the first flag and the
       addend by the second
     - 6
   * - SFU
     - the function of a (below)
     - 2
   * - CMP
     - sets the flag to (a < b), false if either is NaN, with -0, +0 and the
       subnormals all equal
     - 2 (to the SEL that reads it)
   * - SEL
     - flag ? a : b, each negated by its flag; a NaN becomes 0x7FC00000 and a
       subnormal a zero of its sign
     - 2

An instruction issued in cycle t whose latency is L gives a result that an
instruction issued in cycle t + L reads; the register file forwards a value
in the cycle it is written. The program is scheduled so that no two results
arrive in one cycle and nothing is read before it is ready; the hardware has
no interlock. A CMP writes only the flag, so it takes no result cycle, and no
CMP of either factor in flight sets the flag between another CMP and the last
SEL that reads that CMP's flag. The factor's inputs (q_i, t_i, q_j, t_j,
phi_z, t_z in f0 to f19, in that order) are loaded at the end of cycle 0 of
its first period, and no result is written in cycle 0. Instructions of a
factor's second period carry the stage bit; only they write hand-off slots,
which go to the half of the factor that the lanes read in the next period.
The lanes send e in cycle 1 of that period and read the other words from
cycle 2, so every hand-off word is written within the factor's second period.

Hand-off slots 0 to 29: e (0 to 5), h (6 to 11), R row by row (12 to 20),
M row by row (21 to 29).

Special-function unit
---------------------

``feu_sfu`` gives table seeds that the program refines with FMAs.

.. list-table::
   :header-rows: 1

   * - Function
     - Result for a normal x = 1.f * 2^E
     - Special inputs
   * - RCP
     - T_rcp[f[22:16]] * 2^-E, T_rcp[i] = 1/(1 + (i + 0.5)/128) rounded to 8
       significant bits
     - zero: infinity of its sign; infinity: zero of its sign; NaN: NaN
   * - RSQ
     - x > 0: T_rsq[E mod 2][f[22:17]] * 2^-floor(E/2),
       T_rsq[p][j] = 1/sqrt(2^p (1 + (j + 0.5)/64)) rounded to 8 significant
       bits
     - +0: +Inf; -0: -Inf; negative or NaN: NaN; +Inf: +0
   * - RNDI
     - x rounded to an integer, ties to even, clamped to [0, 64], as a
       binary32 integer (+0 for 0)
     - NaN: +0
   * - STAB
     - sin(n pi / 64) rounded to binary32, n the integer part of x clamped
       to [0, 64]
     - NaN: n = 0
   * - CTAB
     - cos(n pi / 64), n as for STAB
     - NaN: n = 0

A result below 2^-126 is flushed to zero.

Hessian former and operand register file
-----------------------------------------

``feu_hessian`` drives LANES lanes of ``feu_fma``. Each lane runs five
independent chains interleaved, so that a chain's next FMA issues exactly
when the previous result leaves the pipeline five cycles later and takes it
as the addend; a group of five items thus takes 30 cycles. A round is one
such group in every lane. Rounds start at cycle 4 of the period, one every 30
cycles; at four lanes the 198 items fill 10 rounds (300 cycles of 320).

Which item runs in which round, lane and chain is fixed by a schedule that
``model/hessian_schedule.py`` computes and writes into
``rtl/feu_hessian_rom.sv``; ``doc/hessian_schedule.rst`` lists it. The
schedule meets these rules, which the generator checks:

- an item that reads a J_i or W word issues the step that reads it at least
  8 cycles after the step that finished that word issued (5 in the FMA, 1 to
  write, 2 to read through the operand register file);
- items whose results go to the accumulator and finish in the same cycle
  belong to one pose and one slice, so they form one slice update;
- H_ij items that finish in the same cycle belong to one beat of the record,
  and every word of a beat finishes before any word of the next beat, so the
  beats complete in order and the outbound port assembles one beat at a time;
- every result is written in the period of its factor, so the finish cycle
  4 + 30r + 30 + c is at most P - 1.

``feu_orf`` holds the operands in flops: the two hand-off halves (30 words
each), the information matrix of the factor in the lanes (21 words, loaded
from the factor buffer at the start of the period), J_i (36 words) and W (72
words). Every cycle it selects, for the current step k, row k of J, W, Ad and
Omega, column k of Jinv and e[k] into a broadcast register of 43 words, and
from that each lane selects its own pair of operands.

Accumulator
-----------

Entry p of the accumulator is four 256-bit slices, slice s in macro
``u_acc_s`` at address p. Slices 0 to 2 hold H_pp entries 0 to 20 in words 1
to 7; slice 3 holds g_p in words 1 to 6. Word 0 of each slice and word 7 of
slice 3 are zero. A drain record's beats are the four slices, with the
control words put into word 0.

A slice update carries a pose ID, a slice number, an 8-bit word mask and the
words. Updates enter a queue in order and go through a loop of exactly five
cycles: read (macro read or forward), select, two add stages, write. Nothing
stalls once an update has been read. An update U for (p, s) reads in cycle t
only when:

- no update for another pose writes macro s in cycle t; if the one that
  writes macro s in cycle t is for (p, s), U takes its write data instead of
  reading, so a read and a write never share a cycle;
- no update for (p, s) read in cycle t-1 or t-2, because its sums are not
  ready for U's select.

Otherwise U waits in the queue. In its select cycle U takes, as the old slice,
the full slice of the newest update for (p, s) in its write stage or written
in cycle t, else the macro's data, else zeros when the slice's valid bit is
clear. Each masked word is added with ``feu_fp_add``; the others pass
through. Updates therefore add in queue order, and every write-back carries
every word of the slice. FORWARD_COUNT counts the updates whose old slice
came from an earlier update.

Each (pose, slice) has a valid bit, cleared by ``rst_n`` and by a drain, so
the macros need no clearing sweep.

Drains
------

A drain moves through the pipeline as a token in the factor slot that it
took: it occupies the front end's two periods and the lanes' period like a
factor, and produces no record and no update. In cycle 16 of the token's
lanes period, when every update of the factors ahead of it has left the
lanes, the pipeline stops and the accumulator starts the drain. It first
waits until its queue and loop are empty, then reads entry 0 to 63 (all four
macros at once) and hands four beats each to the outbound port, clearing the
valid bits as it goes. The pipeline stays stopped until the last drain beat
is in the outbound FIFO, so no update and no record beat of a factor behind
the drain can come before it. The drain never waits for a later update, and
the outbound port only takes beats in order, so back-pressure delays a drain
but cannot deadlock it.

Memories
--------

All ten macros are fakeram7_64x256, behind ``feu_sram_64x256``, whose
simulation model is the project's own (the kit ships an empty stub) and which
asserts that a read and a write never share a cycle. Read data is valid in
the cycle after the read. The Liberty view is typical only, so timing derates
it by 10%; its clock-to-output is 218 ps. Figures that rest on it are
estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Address
     - Word
   * - Pose store copy A, copy B
     - ``u_pose_a``, ``u_pose_b``
     - pose ID
     - the pose packet's beat
   * - Factor buffer
     - ``u_factor_0`` to ``u_factor_3``
     - queue slot
     - beat n of the packet
   * - Accumulator
     - ``u_acc_0`` to ``u_acc_3``
     - pose ID
     - slice s of the entry

The factor buffer's macros have one port too. When the front end's head read
and an inbound tail write meet on one macro, the read goes first and the beat
waits one cycle in the inbound skid buffer. A factor's information matrix is
read from macros 1 to 3 two periods after beat 0, and its slot is freed then.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Func
     - Shift
   * - core_clk
     - clk
     - 1.25 ns
     - 10 ns
   * - lite_clk
     - lite_clk
     - 2.5 ns, edges on every other core edge
     - 10 ns, in phase with clk

The lite clock is divided from the core clock at the chip top and is
synchronous to it, so every path between the domains is an ordinary timed
path and there are no synchronizers. The top may deliver the two clock ports
up to 20 ps apart, which the constraints add to the uncertainty of the paths
between the clocks. The core domain keeps the counters and event sources;
the lite domain compares each counter with its own copy to set IRQ_STATUS.
It loads zero into the copies while it sees ``rst_n`` low, and loads the
counters' values into them while ``lite_rst_n`` is low, so neither reset sets
a status bit by itself.

In func mode ``scan_en`` is 0. In shift mode both clock ports carry the
100 MHz tester clock in phase and ``scan_en`` is timed. Eight scan chains,
balanced within 2%, are stitched in placement order after the first global
placement; a chain that passes from one clock tree to the other gets a
lockup latch. ASAP7's scan flops have only QN, so the chains invert.

Clock trees
~~~~~~~~~~~

The core tree is built from the ``clk`` port with a BUFx16f root and LVT
buffers (BUFx4 to BUFx12f), with leaf clusters of at most 24 sinks within
40 um. The 239 clock gates are sinks of the tree, and their branches are
balanced against the ungated ones. Each SRAM clock pin loads 25 fF, as much
as 40 flops. In the first layouts the pins hung straight on tree nets and
slowed every register below them by up to 50 ps, which made most of the
tree's spread. Each SRAM now has a BUFx8 of its own beside its pins, fed
from the tree two or three levels above the leaves, so that it is clocked at
least 30 ps ahead of the register mean at SS and its 50 ps input hold needs
fewer buffers. The lite tree (235 sinks) is delayed by buffers at its root to
within 15 ps of the core mean at SS, as the tree stage estimates the wires.
The routed core tree comes out about 25 to 30 ps faster than that estimate
and the small lite tree barely changes, so on the routed design of R10 the
lite mean trails the core mean by 34 ps at SS and 9 ps at FF (R08: 16 and
7 ps). The paths between the domains close with that. The upper half of the tree's levels,
41 nets, are routed with a non-default rule of double spacing at default
width, which keeps neighbours off the trunks. The router writes that rule for
M1 to M7 only, and the sign-off reads the DEF against the kit's full stack,
where a rule without M8 and M9 is refused. The final stage therefore adds
M8, M9 and the pad layer to the rule in the DEF at their default width and
spacing (``scripts/complete_def_rules.py``). No wire uses them. The sign-off
holds ruled nets to the LEF's own spacing, so the double spacing rests on the
router's check, which found no violation.

The skew budget has two parts. The first comes from the scan links, which
have no logic between QN and SI. A link meets hold without a buffer while its
capture clock, after the shared part of the clock path is credited back,
trails its launch clock by less than the clock-to-QN time less the SI hold
time and the 8 ps hold uncertainty. With the fastest flop (SDFHx1 in SLVT)
that is 26 - 7 - 8 = 11 ps at FF and 46.5 - 9.7 - 8 = 29 ps at SS, and the
hold repair keeps a 10 ps margin on top, so at FF only 1 ps is left. Between
two leaves the unshared path holds both leaf buffers, and the 5% derates on
them alone take about 3.5 ps at FF. No tree meets that across 16,000 sinks,
so the chains are sorted by the tree's leaves once the tree is built
(``flow/scan_reorder.tcl``), keeping each chain's flops and its stitch order
inside a leaf. The budget is then met link by link: a chain leaves a leaf
only once per leaf, for a sibling leaf where it can.

The second part is the spread. The port budgets count from the mean register
arrival, so a register that is late by d on a port path needs d more hold
there, and the sign-off wants the registers on port paths within 30 ps of the
mean. Since most registers sit on some port's path, every core register must
arrive within 30 ps of the mean at each corner, which bounds the spread to
60 ps with neither tail over 30 ps. The clock report of the layout flow
(``scripts/clock_report.tcl``) measures it on the extracted design, here
for run R10.

.. list-table:: Core tree on the routed design (16,272 register clock pins)
   :header-rows: 1

   * - Corner
     - Budget
     - Earliest
     - Mean
     - Latest
     - Spread
   * - SS
     - within 30 ps of the mean
     - 318.2 ps (-21.8)
     - 340.0 ps
     - 366.3 ps (+26.3)
     - 48.1 ps
   * - FF
     - within 30 ps of the mean
     - 193.4 ps (-12.7)
     - 206.1 ps
     - 220.9 ps (+14.8)
     - 27.5 ps

Technology set-up
-----------------

``flow/tech.tcl`` reads the installed ASAP7 platform at build time and
writes, under ``build/tech/``, a technology LEF without V7, M8, V8, M9, V9 and
the pad layer, the routing layers M2 to M7, the grid layers, the RC and
extraction set-up without those layers, and a KLayout technology file that
points at the reduced LEF. V9 goes too, because it would otherwise join M7 to
the pad layer. Nothing that stays is edited, so the kit's DRC and LVS decks
apply unchanged.

Floorplan
---------

The outline is an L: a 1.5:1 rectangle with its northeast corner (35% of the
width by 40% of the height) cut out for the feature tracker's SRAM column.
The die and core are drawn as polygons, so rows, straps and routing stay out
of the notch without blockages.

The outline was sized once, at RTL freeze, and is now fixed as numbers in
``flow/layout_settings.tcl``. The frozen netlist has 9,826.6 um2 of cells,
1,203.4 um2 more after the scan swap and 15,561.0 um2 of macros, 26,591.0 um2
in all, so 50% utilization asks for an L-shaped core of 53,182 um2. With a
core margin m of 2.16 um all round, notch edges included, and H = W / 1.5,
the core area is (W - 2m)(H - 2m) - 0.35 W x 0.40 H. Solving for W gives
310.85 um, which we round up to the 0.432 um site grid, and H to the 2.16 um
row pitch:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 311.040 x 207.360 um (64,497 um2 bounding box, goal at most 64,500)
   * - Notch
     - 108.864 x 82.080 um, from (202.176, 125.280) to the northeast corner
   * - Core margin
     - 2.16 um
   * - L core
     - 53,340.9 um2, 49.9% used by the frozen netlist with scan

The floorplan stage reports the utilization of the L core for whatever
netlist it is given, and stops if it leaves the band of 45% to 58%.

.. code-block:: text

   +-----+--------+--+--------+------+
   | CSR | pose A |ch| pose B |      |   notch: no cells, wires or pins
   |     +--------+  +--------+      |
   | front end, SFU, register file   +--------------------------+
   | in | F0 |ch| F2 | ORF, lanes, | acc0 | adders  | acc2 |
   |    | F1 |  | F3 | sequencer   | acc1 | forward | acc3 |
   +----+----+--+----+-------------+------+---------+------+
   west: s_axis, s_axil, irq, clocks, resets, scan_en, scan_in
   south: m_axis, scan_out

Each pair of macros faces a channel of about 25 um with its pins, in R0 or MY
only (a fakeram's pins are all on its west edge in R0). The inbound logic sits
against the west pins with the factor buffer just east of it, the pose store
along the north edge above the front end that reads it, the lanes and the
operand register file in the middle of the south leg, and the accumulator at
the east end with its adders between its two columns. The outbound pins sit
on the south edge between the lanes and the accumulator. During global
placement the factor buffer's and the pose store's channels are held to
about 30% density, so that they stay open for the macros' buses.

Power grid
----------

M1 and M2 carry the cell rails. Straps of 0.504 um on M5 run every 5.4 um for
each rail and cross the SRAMs onto their M4 supply pins. M6 and M7 straps are
0.544 um wide every 10 um for each rail, VSS 5 um from VDD, which takes 14.3%
of the tracks on each layer against the budget of 15%. The M6 to M7 vias use
a cut pitch of 0.078 um to keep V6 spacing.

The chip top feeds the block at points on the M7 straps, on a 50 um lattice
for each rail, with the VSS lattice offset by 25 um in both directions. A
lattice point is a feed point where it lies on an M7 strap of its own net,
which gives 29 points on VDD and 20 on VSS. With 2.5 mW in each SRAM and the
cells' placement estimate (57 mW in all) the static drop is 1.5% on VDD and
1.8% on VSS, against the limit of 3%, and the limit is reached near 90 mW.

Scan
----

After the floorplan every DFFHQN flop is swapped for the SDFH flop of the
same drive and threshold. After the first global placement eight chains are
stitched in 10 um serpentine columns, 2,063 or 2,064 flops each. The lite
domain's flops come first, so only chain 0 passes between the clock trees,
once, through a DLLx1 lockup latch. scan_en drives every SE pin and every
clock gate's test enable. Once the clock trees are built, each chain keeps
its flops and its two domains, and the flops of a domain are sorted by the
depth-first order of their leaf clock nets, with the serpentine order kept
inside a leaf (see Clock trees). This cut the links between leaves from
10,836 to 1,754 and the hold buffers on scan links from 4,684 to 32, for
about 6% more routed wire.

Spare cells
-----------

The base layers carry groups of spare cells, so that a logic fix after
tape-out changes only metal and vias. A fix takes the cells it needs from
the nearest group, cuts their inputs free of the group's tie nets and wires
them into the design.

One group serves the fixes we expect in this block: a register bit with its
next-state logic (a flop with a select or an AND-OR in front of it), a
changed compare or select (an XOR per compared bit, a 2:1 select), an
inverted, gated or delayed control, and a buffer for a new net that runs
far. Every group holds the same mix, all RVT:

.. list-table:: One spare group (23 cells, 3.47 um2, two abutted rows about 6.5 um wide)
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs tied
     - Serves
   * - flop
     - SDFHx1
     - 4
     - low
     - register bits, up to a 4-bit field or counter
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 2 each
     - high, low
     - gating, decode terms, small next-state logic
   * - aoi21, oai21
     - AOI21x1, OAI21x1
     - 1 each
     - high, low
     - set/clear terms in front of a flop
   * - aoi22, oai22, ao22
     - AOI22x1, OAI22x1, AO22x1
     - 1, 1, 2
     - high
     - 2:1 selects and AND-OR terms
   * - xor2, xnor2
     - XOR2x1, XNOR2x1
     - 1 each
     - low
     - a changed compare, one bit each
   * - and2, or2
     - AND2x2, OR2x2
     - 1 each
     - high, low
     - a gated or forced control
   * - inv
     - INVx2
     - 2
     - high
     - an inverted control, or a pair as a short delay
   * - buf
     - BUFx6f
     - 1
     - low
     - a long new net
   * - tielo, tiehi
     - TIELOx1, TIEHIx1
     - 1 each
     - 
     - the group's tie nets

Every input of a spare is on one of the two tie cells of its own group (30
pins on the low tie, 27 on the high), and every output is open, so a fix
frees an input by cutting it from the tie net on metal. Which tie a cell
takes has no logical meaning.

Spare flops are tied off: CLK, D, SE and SI all sit on the low tie, and the
flops are in no scan chain. This costs nothing in the base design: no clock
power, no load or skew on the tree, no hold paths and no change to the eight
chains, which stay at 2,063 or 2,064 flops. A fix that uses a spare flop
connects its CLK to the nearest leaf net of the core tree, which adds one
clock pin (about 0.6 fF) to a leaf of at most 24 sinks, and a flop that must
be tested is threaded into its chain on metal (SI from a neighbour's QN, SE
from scan_en). Clocking the spares on the tree instead would add 160 clock
pins to the leaves, their clock power in every cycle and a few hold buffers,
and would make them sinks that the tree builder may resize. Putting them in
the chains would also need that clock and would shift constant bits only.
ASAP7's scan flops have no asynchronous reset, and the design resets
synchronously, so a spare register takes its reset through a spare AND2 or
NOR2 in front of D.

Reach
~~~~~

A fix adds a net from a signal near the register to the group and back, so
its wire is up to twice the distance d from the register to the group. We
allow that wire 5% of the 1,250 ps cycle at SS, about 63 ps. With the
extraction's signal wire (32.3 ohm/um and 0.173 fF/um), a net of length L
driven with resistance R costs R x 0.173 x L plus 0.0028 x L^2 ps. A
buffered fix drives the new net with the group's BUFx6f (about 1.09 kohm at
SS), and 120 um cost 22.6 + 40.3 = 63 ps, so every register must lie within
60 um of a group. A fix made of the x1 gates alone (NAND2x1 drives with about
6.4 kohm at SS) reaches 50 um in the same time (55.5 + 7.0 ps), so the
control registers, where most fixes land, must lie within 25 um. The
distances are Manhattan, between cell centres.

The control registers are those of the CSR block, the inbound port's packet
decoding and the front end's header and program sequencing, the
accumulator's sequencer and forwarding compare, and the drain sequencer
(``spare_control_registers`` in ``flow/layout_settings.tcl``, 903 registers).

Placement
~~~~~~~~~

Groups go in after the scan stitch and its incremental placement, before
legalization (``flow/spares.tcl``), when the registers are close to their
final places. Two diamond lattices set them out: one over the whole L and
one whose points are kept only where a control register lies within the
lattice's reach. Distances to a group are taken to its centre here, so each
lattice is tighter than its rule by the group's half extent (3.5 um, since a
kind may sit at the far end of the group's rows) and by an allowance of 4 um
for the moves of legalization, repair and the clock tree: 52.5 um over the
L and 17.5 um over the control registers. A lattice point in a keep-out
moves to the nearest clear point within half its reach, or is dropped.
Where a register is still out of reach, a group is added at the clear point
that serves the most such registers (``scripts/spare_sites.py``). The
keep-outs are the notch, the macros with their 2 um halo and a further 3 um
in front of their pin faces, the factor buffer's and the pose store's
channels, which are held open for the macros' buses, and 8 um along the
west and south pin rows. The gap between the accumulator's columns holds
its adders and forwarding logic, so groups may go there outside the
pin-face strips. The registers that the placer puts in the middle of the factor buffer's
channel are the farthest from any clear point, about 51 um, so about 20
groups stand in two columns beside the factor buffer's macros to serve them
(``doc/figures/feu_2_0_spares.png``, release 2.0). That is the price of keeping the channel
clear.

Each group is placed as two abutted rows of cells on free sites, FIRM (FIXED
in the DEF), and its cells and tie nets are marked do-not-touch, so that no
repair, resizing, buffering or legalization changes them. The spares come
after the scan stitch, so no chain holds a spare flop. Groups are named ``spare_gNNN``, numbered from
the south row to the north and west to east in a row, and a cell is
``spare_gNNN_<kind>_<i>`` (for example ``spare_g012_xor2_0``) with its ties
``spare_gNNN_tielo`` and ``spare_gNNN_tiehi`` on the nets ``spare_gNNN_lo``
and ``spare_gNNN_hi``.

The routed design of R10 holds 61 groups, 10 from the lattice over the L,
22 from the control lattice and 29 added: 1,403 cells and 211.7 um2, 1.73%
of the standard-cell area. The L core is used to 49.9% at the floorplan
(the frozen netlist with its scan flops), to 51.2% once the spares are in
(50.8% without them) and to 52.4% after routing, inside the band of 45% to
58%. The outline is unchanged.

``scripts/check_spares.py`` measures the routed DEF: that every group is
whole and tied as above, that no spare lies in a keep-out, and, for every
register and every kind of the mix, the distance to the nearest spare of
that kind against the reach.

Release 1.2: a metal-only change
--------------------------------

This section describes release 1.2 as it was made, at its release commit
963bf3c, where ``eco/``, the ECO stages and their scripts stand. From
release 2.0 on, the change is part of ``rtl/feu_csr.sv``, the testbench and
the interface, and those files have left the main line.

After release 1.1 the base layers (every cell, its place and the layers
below M1) are taken as fixed. Release 1.2 adds IRQ_STATUS bit 3, "factor
buffer full", with its enable in IRQ_ENABLE bit 3, and reads version 0x02 in
CAPABILITY[31:24]. It is made with 22 spare cells of 1.1 and with metal and
vias up to M4 only.

Sources
~~~~~~~

The 1.1 RTL, constraints and layout scripts stay as they are, so ``make``
still rebuilds the 1.1 database byte for byte. ``eco/`` holds the change:
patches on ``rtl/feu_csr.sv``, ``doc/interface.rst`` and the testbench,
which ``make eco-src`` applies to a copy in ``build/eco/src``, and
``eco/design.json``, which names that copy. A patch that does not apply
exactly fails the copy. In ``feu_csr`` the change is three lite registers
(``irq_status[3]``, ``irq_enable[3]`` and ``buffer_full_seen``, the previous
sample of ``status_occupancy[6]``), the irq term and read data bits 3, 24
and 25. The buffer holds at most 64 factors, so occupancy bit 6 means full.
The bit is set only at the first lite edge that sees the buffer full, since
under load the buffer is full in almost every cycle and a level would set
the bit again right after a W1C write (design review DR-11).

Netlist of the change
~~~~~~~~~~~~~~~~~~~~~

``make eco-synth`` synthesizes the copy with the 1.1 recipe. Its netlist
differs from 1.1's in the seven registers above and also in 64 operand
registers of ``feu_orf``, whose selects can index past the end of its 12-
and 6-entry tables. Synthesis fills those entries in its own way on every
run, so the differences lie on states that never occur, but a
register-by-register comparison with the 1.1 layout would still find them.
The netlist that the change is signed off against is therefore the 1.1
netlist with the seven registers' fan-in cones copied in from the patched
synthesis and the gates that no longer drive anything removed
(``scripts/eco_netlist.py``, ``make eco-netlist``). A random-state
comparison of the next-state cones (``scripts/eco_cones.py``) holds it to
1.1 at every other register and to the patched synthesis outside the
operand registers, and equivalence proves it equal to the patched RTL.

Spare map
~~~~~~~~~

``eco/spare_map.csv`` lists each spare that carries the change, its function
and every pin it joins, and ``eco/moved_pins.csv`` the five inputs of 1.1
cells that move to a new net. The change reuses 1.1 nets wherever one
already carries a term it needs. We found them by comparing random-state
signatures of every 1.1 net with the wanted functions: the write decode of
IRQ_STATUS and of IRQ_ENABLE (each with write_fire and wstrb[0]), the read
decodes of CAPABILITY, IRQ_STATUS and IRQ_ENABLE, ``read_held``, the
registered core reset, the buffered ``lite_rst_n`` and ``write_data[3]``.
Then the new logic is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register or pin
     - Next state, on spares
   * - ``buffer_full_seen``
     - occupancy bit 6, through an INV, two XNOR2 and an XOR2 with their B
       inputs tied low. The XNOR2 and XOR2 add 41 ps at FF, since this
       core-to-lite path with a single inverter missed hold by 7.8 ps.
   * - ``irq_status[3]``
     - lite_rst_n and (set or (bit and not the W1C clear)), with set =
       full and not seen and not core_reset (INV, NAND2, NOR2, AOI21, AO22)
   * - ``irq_enable[3]``
     - lite_rst_n and (write ? write_data[3] : bit) (AO22, NOR2)
   * - ``irq``
     - the input of 1.1's reset gate in front of irq is ANDed with the
       inverted bit 3 term (NAND2, AND2; the gate's input moves)
   * - ``s_axil_rdata[3]``
     - 1.1's next state OR read_held and bit 3 of IRQ_STATUS or IRQ_ENABLE
       (INV, OAI22, AO22; D moves)
   * - ``s_axil_rdata[24]``, ``[25]``
     - 1.1's next state with bit 24 cleared and bit 25 set on a CAPABILITY
       read (OR2, AND2, NOR2, OR2; D moves)

The three flops take CLK from ``clknet_leaf_11_lite_clk``, the lite leaf
that clocks ``irq_status[0..2]``, which grows from 17 to 20 sinks. They are
threaded into chain 0's lite segment between ``scratch[10]`` and
``packet_error_copy[11]``, both on that leaf, with SE from the scan enable
net of their neighbours. Chain 0 then holds 2,067 flops against 2,063 to
2,064 in the others (0.2% apart), and its output polarity flips, since the
three flops invert.

Layout
~~~~~~

``make eco`` works in ``build/eco/pnr`` on the 1.1 database that make
rebuilds in ``build/pnr``, after ``eco/base.sha256`` has shown its DEF and
GDS to be those of run R10. ``flow/eco_apply.tcl`` joins the pins as the
tables say and lists the touched nets. ``flow/eco_route.tcl`` then routes in
a scratch copy, where every other net and the 1.1 wiring of every net that
only gains pins becomes fixed special wiring, which the router never moves.
The new pins of a joined net go on a branch net with the existing pin of
that net nearest to them, and the branch starts on that pin. A net that
loses a pin (the tie nets and the moved pins' old nets) is routed again,
which is allowed only when its 1.1 wiring lies below M5. The branches and
the new nets route on M2 to M4 (design review DR-13).
``scripts/eco_splice.py`` adds their wiring to the 1.1 DEF and fails if any
other net or section differs from the base, or if an added shape lies above
M4. ``flow/eco_check.tcl`` reads the result back and fails on any open or
router violation, and the final stage of 1.1 then extracts and times it.

Two branch starts left end-of-line faults on M2 against the fixed wiring
beside them, so ``flow/eco_settings.tcl`` moves them to the next nearest pin
of their nets. The change's own checks are ``make eco-checks``: the cones of
the routed netlist against the netlist of the change, the spare check with
the map (used spares as listed, all others tied as in 1.1, the reach that
remains), the masks between the 1.1 and 1.2 GDS (``scripts/compare_masks.py``,
failing on any change of M5 to M7 or V4 to V6), and the scan shift and
four-state runs on the routed netlist. ``signoff/feu_eco.toml`` signs it off
with the locked limits, a ``[frozen]`` table on the 1.1 DEF and goals that
hold the added, removed, resized and moved cells to zero.

Release 2.0: a 900 MHz speed grade
----------------------------------

A faster part of the SoC runs ``clk`` at 900 MHz at the slow corner and
``lite_clk`` at 450 MHz, divided by two from it as before. Scan shift stays
at 100 MHz. Release 2.0 is the same block re-closed for that part with a new
layout on the same outline. Its function is that of release 1.2, whose
change is folded into ``rtl/``, so software sees the same registers and
CAPABILITY reads version 0x02. With three lanes at 426 cycles a factor, the
block evaluates 2.11 M factors per second.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, the pin edges, order and places, the ten macros, the power grid
with its M7 feed points, uncertainty and OCV, the scan plan, the spare plan
and the port budgets stay. The port budgets are absolute times because they
stand for wires and logic outside the block. The locked limits of the
900 MHz part (``signoff/feu_900.limits.toml``) set core_clk to 1.111 ns and
lite_clk to 2.222 ns in func mode, and the reset budgets to 0.25 ns for
``rst_n`` and 0.6 ns for ``lite_rst_n``. ``signoff/feu_900.toml`` includes
them and names ``design.json``, whose clocks have those periods, so the
bench runs at them too. The 800 MHz configuration has left the main line,
and ``make signoff`` builds and signs off 2.0 alone.

The reset-to-ready gates are the only port-to-port paths, and they stay
combinational because the bench's rule checkers fail a ready that is high
with its reset low. With the locked budgets, 1111 - 250 - 600 - 35 leaves
226 ps for ``rst_n`` to ``s_axis_tready``, and 2222 - 600 - 1250 - 35 leaves
337 ps for ``lite_rst_n`` to the three AXI4-Lite readies. The paths must
not carry a hold buffer or a delay cell on the gate's branch, so the hold
repair of the reset trunk has to stay behind the branch point.
``scripts/reset_gates.tcl`` reads the four paths on the routed database,
setup at SS and hold at FF, and fails on a negative slack or on any such
cell (design review DR-16). The hold repairs of the tree and global route
stages are kept off the nets that lie on a path from a reset port to a ready
port it gates: those nets are held for the repair and released after it, so
the reset's branches to its registers are repaired as any other while the
gate paths keep their own hold slack, which they meet at FF without delay.

Trial netlist
~~~~~~~~~~~~~

Synthesis and placement at 1.111 ns with scan flops, clock gates, OCV and
uncertainty in came within 5% of the period at the first try (run R14).
Synthesis at the shorter period made the FMA's product path and the
accumulator's alignment path faster, with a little more SLVT, and every
class of path had room after placement. The FMA therefore keeps its five
stages, and the schedules, the round constants and the ROM checker are
unchanged (DR-17). ``make path-classes`` gives, for the placed database,
the worst slack, the total negative slack and the failing endpoints of each
class: the reset-to-ready gates, crossings between core and lite, SRAM
outputs, other ports, the FMA, the accumulator and the rest.

The operand register file's lane selects could index past the end of its
6- and 12-entry rows. Those reads never happen, but as don't-cares each
synthesis run resolved them its own way, which made release 1.2's netlist a
splice of two syntheses. A select past the end now reads zero. On the 2.0
RTL, 1.2's change then differs from its base synthesis in its own seven
registers only, where before 64 operand registers differed as well (R14).

Clock trees
~~~~~~~~~~~

The trees are built as in release 1.1. The routed core tree comes out about
28 ps earlier than the tree stage estimates it and the lite tree about 4 ps
earlier, which is why 1.2's lite mean trailed the core mean by 34 ps at SS.
The tree stage now aims the lite mean 24 ps below the core mean of its own
estimate, and sizes the first balance buffer to land nearest that aim, so
the routed means come within 10 ps of each other at SS.

The scan enable tree is built at the repair stage under the shift
constraints. The functional constraints hold ``scan_en`` at 0, so the
repairs after global routing skip its nets, and in the first 2.0 layout
with the defined operand selects 30 clock gate SE pins came out over the
sign-off's 0.32 ns slew limit at SS (worst 0.338 ns). The global route stage
now repairs the tree once more on the routes with the case analysis lifted.

The tree builder answers small changes of the placement with a different
tree. With the port buffers held at the west edge (below) it gave each of
the front end's 32-register banks a buffer after its clock gate and a second
level of leaf buffers, and those banks came up to 36 ps after the routed
core mean (run R18). The tree stage now takes the buffer after the gate out
of every bank whose mean arrival at SS lies more than 10 ps after the core
mean of its estimate: the gate drives the leaf buffers itself, in the size
(ICGx1 to ICGx5) that lands the bank nearest the mean. Then every core leaf
buffer whose registers' mean lies more than 15 ps after the core mean takes
the size among the tree's buffers that lands them nearest it. Both steps
aim at the estimate's mean, which leaves room for the 5 to 8 ps by which
routing delays these branches against the rest.

Port buffers
~~~~~~~~~~~~

Every data port has a buffer of its own. A timing model of the block leaves
the port net's wire out, so a buffer that stands away from its pin makes the
model faster than the netlist: in R16's layout the output buffers of
``s_axis_tready``, ``m_axis_tvalid`` and ``scan_out[5]`` stood 10 to 21 um
from their pins and their arcs came out up to 7.2 ps fast (R17). The repair
stage now places each data port's buffer next to its pin, FIRM, and holds
the port net, so that no later repair rebuffers or hold-buffers it; the
buffers may still be resized. The clock ports and ``scan_en`` keep their
trees, and the four AXI4-Lite address bits that nothing reads have no
buffer.

Pins
~~~~

``flow/pin_places_1_2.csv`` holds the outline and the 646 pins of release
1.2's routed DEF, written by ``scripts/pin_table.py``. ``make pin-check``
compares 2.0's routed DEF with it and fails on any moved, missing or added
pin or a changed outline. It also reads the worst slack at every port and
lists any pin that a failing path shows must move, with its cause.

Release 2.1: power recovery on the 900 MHz part
-----------------------------------------------

Release 2.0 draws 73.6 mW at TT on the sign-off workload (R19). Of that,
25.0 mW is the 2.5 mW that the specification sets for each SRAM, 24.2 mW is
internal power on the ten SRAM clock pins, 1.3 mW is the SRAMs' leakage and
pin switching, and 23.1 mW is the other cells (clock network 5.4, registers
10.7, logic 7.0). The SRAMs' view charges 1.345 pJ on every clock edge,
rising and falling, whether or not the macro is enabled, and the SRAM clocks
ran free. The part's budget is 55 mW at TT on that workload, now a goal of
the locked limits. Release 2.1 meets it with clock gating on the same
function, clocks and outline, and a new layout. The plan aims lower, at
20 mW or less for the cells other than the SRAMs, so that a later change has
room.

Everything else stays as in release 2.0: the function and registers
(CAPABILITY version 0x02, every result bit-exact against the locked bench),
the clocks, reset and port budgets, the outline, pins, macros, grid and feed
points, the scan and spare plans, the core tree's 30 ps about its mean and
the lite tree within 10 ps of it, LANES = 3 and 426 cycles a factor. The
accumulator's loop keeps its five cycles with the compare and forward select
in one.

SRAM clocks
~~~~~~~~~~~

Each macro is clocked through a clock gate of its own inside
``feu_sram_64x256``. The gate's enable is the chip enable that the macro
samples (read or write), not a copy of it, so a fault on the enable also
changes the macro's accesses and shows in the results (DR-20). Scan shift
opens the gate through its test enable on ``scan_en``, as for every other
gate. The macro's read data hold until the next read, so a gated macro
behaves as one with chip enable low, which the wrapper relies on in every
case the RTL uses: a read used two cycles later with a write between, data
held through a stall and over the drain's four beats, and reset.

In the layout the gate stands next to the macro's clock pin, an ICGx3, with
the macro's BUFx8 ahead of it. The clock tree stage takes the gate's clock
input off the tree net before the tree is built and hangs the buffer on the
tree afterwards, as it did with the bare clock pin in 2.0. The buffer climbs
the tree, now up to eight levels, until the macro is clocked at least 30 ps
ahead of the register mean at SS, because the gate adds its own delay. The
enable must therefore be set up at the gate earlier than at the macro. On the
placed trial netlist the worst SRAM gate enable had 165.8 ps of slack with
ideal clocks (R21), and no enable needed to be formed a cycle early.

Register banks
~~~~~~~~~~~~~~

ASAP7 has no enable flops, so a register that holds its value through a
multiplexer still clocks every cycle. Every bank of eight or more registers
whose enable is active in less than half of the workload's cycles now sits
behind a clock gate, and each gate clocks at most 32 registers. Every bank is
reset synchronously, so a gated bank with a reset value has its domain's
reset in its enable: ``!rst_n`` for core registers, ``!lite_rst_n`` for lite
registers, and the lite copy of the core reset for the lite copies of the
core counters (DR-19). The front end's and Hessian former's pipeline gates
open while ``rst_n`` is low as well, rather than only once stall clears.

A gated bank loads on its own enable. Where a stage's data is read only
while the stage's valid is high, as in the accumulator's loop, its adders
and the SFU's stage register, the data registers load only when a valid
update moves in and hold otherwise, so neither they nor the logic after them
toggle on dead data. The valid bits keep their free-running clock, and every
reader of a stage's data is qualified by its valid. In the accumulator the
slot values stop at the adders' first stage, where the adders take them.

The lite copies of the core counters are gated without a 32-bit compare on
the crossing. Two registers record whether any counter changed, or was
reset, at either of the last two core edges, and the copies load on that.
Two core edges pass between lite edges, so the copies stay exact because
``lite_clk`` is ``clk`` divided by two.

.. list-table:: Clock gates by unit on the workload (R22)
   :header-rows: 1

   * - Unit
     - Bank gates
     - Registers
     - Enabled cycles
   * - Accumulator (with its adders)
     - 94
     - 2,797
     - 0.2 to 31.5%
   * - Inbound port
     - 16
     - 512
     - 0 to 1.1%
   * - Outbound port
     - 23
     - 736
     - 0 to 3.9%
   * - CSR
     - 13
     - 373
     - 0 to 4.7%
   * - Pose store
     - 2
     - 64
     - 0.16%
   * - Front end (without its pipeline gate)
     - 69
     - 2,189
     - 0 to 5.7%
   * - Hessian former and operand register file (without their pipeline gates)
     - 189
     - 6,048
     - 0.11 to 0.23%
   * - SRAMs
     - 10
     - 10 macros
     - 0.4 to 3.5%

With the three pipeline gates of the front end, the Hessian former and the
operand register file, which are open 98.4% of the time, the block has 419
clock gates (2.0: 239), and 12,719 of its 16,512 registers sit behind a
gate that opens in less than half of the cycles. The queue entries of the
accumulator open on the queue's tail pointer, a decode of one register, and
the push decides the load inside; that keeps the ports' valid out of the
gates' latches, where a unit bench that drives the ports at the clock edge
would race with it, at the cost of clocking the entry under the tail while
the queue rests (12.5% of the cycles for an entry on average).

The banks below stay on the free-running or pipeline clock.

.. list-table:: Banks without a gate of their own
   :header-rows: 1

   * - Registers
     - Enable on the workload
     - Reason
   * - Front end: period, decode and fetch counters, decode, issue and
       short-result registers, its FMA and the SFU's operands
     - 98.4% (pipeline gate)
     - loaded in every cycle that the pipeline runs
   * - Hessian former: round, selects, done registers and the three FMA lanes;
       operand register file: broadcast rows and operands
     - 98.4% (pipeline gate)
     - loaded in every cycle that the pipeline runs
   * - Accumulator: queue pointers and count, hold, the loop's four valids
     - every cycle (queue state changes in 6.9%)
     - no single enable covers eight of them, and the push comes straight
       from the ports
   * - Accumulator: drain sequencer (16)
     - every cycle as written, busy 1.6%
     - its event pulse is cleared in every cycle; 16 flops, left as they are
   * - Outbound port: FIFO count, valid, last and factor-end flags, hold
     - every cycle
     - each under eight bits
   * - Factor buffer: tail, take and free slots, occupancy
     - 0.2 to 0.4%
     - each under eight bits
   * - CSR: core reset and status samples (11); IRQ status, enable and
       output (9)
     - every cycle
     - sampled in every cycle, and the IRQ registers are under eight bits
       each

The bench measures each gate's enabled cycles. A monitor bound to every
instance of ``feu_clock_gate`` counts the cycles with the enable high from
the first cycle after reset, and ``make gate-duty`` turns the workload run's
log into ``build/power/gate_duty.csv`` (``scripts/gate_duty.py``). A second
bound check fails a run in which an SRAM's gated clock rises in a cycle
without an access in function mode, and ``make bench-sim-negative`` shows
it fail on a copy of the wrapper whose gate is held open. Note that this is a
simulation check of the gating; the mutants are drawn without assertions.

Power table
~~~~~~~~~~~

``make power-table`` reads the per-instance power of the sign-off run
(``power/instances.tsv`` and ``report.json``), the routed netlist in that
run's folder and the duty file, and writes the power by unit and by kind:
the SRAMs' internal power (nearly all on the clock pin), their leakage and
pin switching, the 2.5 mW a macro that the sign-off adds, registers, clock
network (clock buffers and gates, which carry the clock nets' switching) and
logic. It gives the total with and without the SRAMs' internal power, fails
when its totals differ from the report's by more than 1 uW, and lists each
gate with its share of enabled cycles and the registers it clocks.
``tests/cases/test_power_table2.py`` shows it fail on spoilt inputs.

The saving on the SRAMs is partly the view's. A compiler macro that gates
its own clock with its chip enable would draw less when deselected than this
view charges, so the 2.0 figure overstates what the gate saves on silicon.

Clock trees of 2.1
~~~~~~~~~~~~~~~~~~

With 419 gates the tree builder gave many of the new gates their leaf
buffers directly, behind an ICGx1, and left small leaves of the ungated tree
deep below the factor buffer's pointers. The first signed-off layout (R23)
came out with registers 40.8 ps after the core mean at SS. The tree stage
now also sizes a late gate that drives its leaf buffers already, among ICGx1
to ICGx5, and a leaf of the ungated tree that is still late after sizing
climbs one level at a time while that brings it nearer the mean; inside a
gated branch climbing loaded the gate's net and slowed the other leaves, so
it stays there. The SRAMs aim 45 ps ahead of the estimated mean, since the
routed mean comes about 30 ps earlier than the estimate while the SRAMs'
short branches barely move. In R24 the core tree is within 28.1 ps of its
mean at SS and the SRAMs 18.8 to 99.9 ps ahead of it.

Two repairs changed with it. The functional constraints hold ``scan_en`` at
0, so no repair saw its paths to the SE pins, which the sign-off times in
shift mode from the port's 0 ns minimum; behind a late gate they missed hold
by 8.4 ps at FF. The global route stage now repairs hold once more under the
shift constraints with that case analysis lifted, and puts a buffer in front
of any SE pins still within the margin. And the setup repair mends hold on
its own endpoints as well: once it put a hold buffer behind ``lite_rst_n``'s
input buffer, on the reset gates' branch, so the reset-to-ready nets are now
held for the setup repair too.

Hold repair at the inbound ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from a reference register chosen by the constraints
as the one nearest the mean clock arrival, and the choice is made from the
arrivals that the timer has when the constraints are read. The global route
stage read them before it had any parasitics, so its reference sat about
10 ps early at FF, and the hold repair buffered the inbound ports for that
much more than they needed: 1,319 hold buffers behind the input ports of the
trial layouts, with a median of 32 ps of hold slack left on
``s_axis_tdata`` against the repair's 10 ps margin. The stages now read the
constraints again on their parasitics before repair and reports. The routing
ECO stage then takes out a hold buffer behind an input port's buffer where,
on extracted wires, every path through it keeps 15 ps of hold at FF without
the buffer and the wires on both its sides. ``make port-hold`` gives the
buffers and the slack left by bus, and ``scripts/hold_buffers.tcl`` counts
the hold buffers by class.

Release 3.0: the 900 MHz part on a compact outline
--------------------------------------------------

Release 3.0 is the cost-down derivative of release 2.1: the same RTL,
registers, clocks, budgets, clock gates, scan and spare plans, on a die of
at most 50,000 um2 (``signoff/feu_compact.limits.toml``) with a new
floorplan, layout and sign-off. A new outline is a new abstract for the
chip top, hence a major release.

Outline
~~~~~~~

The specification's 50% starting utilization is the sizing rule of the
specification's part, whose outline (311.04 x 207.36 um) stays with
releases 1.0 to 2.1. The compact part is sized by its die goal instead, at
about 65% of the L core at the start, and the floorplan stage's
utilization band follows it (60% to 70%). With the same L (1.5:1, notch of
35% x 40% of the sides) on the die grid:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 272.160 x 181.440 um (49,381 um2, goal at most 50,000)
   * - Notch
     - 95.040 x 73.440 um (34.9% x 40.5%), from (177.120, 108.000) to the
       northeast corner
   * - Core margin
     - 2.16 um
   * - L core
     - 40,460.1 um2, 65.7% used by the frozen netlist with scan and macros
   * - South leg
     - 103.68 um of rows; the two-macro stacks end at 96.48 um, 9.4 um
       under its top (2.1: 26.6 um)
   * - Northwest part
     - 172.8 x 73.44 um of rows; 25.9 um of rows under the pose store, 23.9 um
       outside its halo

Region budget
~~~~~~~~~~~~~

Each unit is budgeted from its area in 2.1's routed layout (R24) plus its
share of what the flow adds: the clock tree, the repair and hold buffers,
the spares and the unnamed glue (1,443 um2 on 10,873 um2 of unit cells, so
13.3% on each). Taps are part of the room. The rooms are those of
``make region-reports`` on the compact floorplan, less the macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - 2.1 cells (um2)
     - Budget (um2)
     - Planned region
   * - Hessian former: lanes, operand register file, sequencer
     - 5,352.7
     - 6,064
     - lanes' region, northwest part east of the pose store, factor
       buffer's channel
   * - Outbound port
     - 525.7
     - 596
     - lanes' region, over the outbound pins
   * - Accumulator
     - 2,121.9
     - 2,404
     - between and above its columns, the rest at the lanes' east side
       and in the northwest part's east
   * - Front end with FMA and SFU
     - 2,277.9
     - 2,581
     - northwest part, under and beside the pose store
   * - CSR
     - 277.0
     - 314
     - northwest part, at the AXI4-Lite pins
   * - Inbound port, factor buffer and pose store logic
     - 317.9
     - 360
     - inbound strip and the macros' channels

.. list-table::
   :header-rows: 1

   * - Region
     - Room (um2)
     - Holds at a fill of 0.6 (um2)
   * - Lanes' region (59.6 um between the factor buffer and the accumulator)
     - 6,182
     - 3,709
   * - Accumulator's channel and the strip above its columns
     - 3,222
     - 1,933
   * - Northwest part east of the pose store
     - 4,125
     - 2,475
   * - Northwest part west of it, pose store's channel included
     - 5,453
     - 3,272
   * - Inbound strip
     - 2,598
     - 1,559
   * - Factor buffer's channel (held at 30%) and the strip above it
     - 3,222
     - 1,224

The south leg's middle holds about 3,700 um2 against the 6,660 um2 that the
Hessian former and the outbound port need, and the accumulator's columns
about 1,900 against 2,400, so about 3,400 um2 of the south leg's logic must
sit elsewhere. The northwest part east of the pose store is empty in 2.1
and lies directly above the lanes, so it takes the operand register file,
the largest block of the Hessian former (7,616 flops), and the
accumulator's input side. The data then flows in a ring: the front end,
under the pose store, writes the hand-off halves of the operand register
file to its east; the register file broadcasts the operands south into the
lanes; the lanes feed the accumulator to the east and the outbound port on
the south edge between them. The accumulator's adders stay between and
just above its two columns, where its five-cycle loop and its one-cycle
compare and forward select close.

Floorplan
~~~~~~~~~

The arrangement of 2.1 stays: the factor buffer's and the accumulator's
two-macro columns in the south leg, each pair facing a 25 um channel, the
pose store along the north edge, R0 and MY only, the inbound strip 25 um
wide. Four trials were judged at global route (R26). Against 2.1's
placement density of 0.62 the compact core needs more: the cells fill
about 57% of the room outside the macros and the held channels. At 0.70
the lanes' cluster east of the factor buffer overflowed 17 global routing
edges (2.1's lanes' region: 4); a narrower inbound strip gave the lanes
7 um and moved the overflow into the factor buffer's channel, and left a
control register out of a spare group's reach; at 0.66 the lanes' region
is at 4 edges and the block at 256 tracks on 219 edges (2.1: 794 on 544).
The layout takes 0.66.

With T4's placement, ``make region-reports`` puts 1,453 um2 of the Hessian
former and 555 um2 of the accumulator east of the pose store, 689 um2 of
the Hessian former in the factor buffer's channel, and the lanes' region at
a density of 0.57. The placer spreads the operand register file wider than
the plan draws it: on the signed-off layout (R28) 928 um2 of it lie east of
the pose store, 1,184 um2 in the lanes' region, 1,183 um2 in the factor
buffer's channel, the strip above it and the inbound strip, and 390 um2
under the pose store, while 532 um2 of the lanes' FMAs moved north of the
leg too.

Pins and grid
~~~~~~~~~~~~~

Every pin moves, since the west edge is 181.44 um for its 379 pins and the
south edge 272.16 um for its 267; the floorplan spreads the groups along
the new edges in the same order. ``make pin-check`` now holds each pin to
its edge, layer and order in release 1.2's table, with no pin on either
notch side and the outline of ``flow/layout_settings.tcl``. A table of 3.0's
own places, ``flow/pin_places_3_0.csv``, is generated from the release
layout (``make pin-table-3-0``), and later releases check exact places
against it (``PIN_CHECK_MODE=place``).

The straps keep 2.1's rules and about 14.5% of the M6 and M7 tracks. The
feed points stay on the 50 um lattice of each rail with VSS offset by
25 um, which on the smaller die gives 22 points on VDD and 16 on VSS (2.1:
29 and 20), and the configuration's power sources are regenerated from
them.

Spares
~~~~~~

The denser core leaves fewer gaps for the spare groups, which come in after
the scan stitch and push placed cells aside. The base lattice over the L
does not depend on where the registers land, so its sites are now found
from the floorplan alone before global placement (``scripts/spare_sites.py
--reserve``) and held by hard placement blockages, one on each group's
two-row footprint. The spares stage runs the same search again, stops
unless it finds exactly the reserved boxes, lifts the blockages and puts
the base groups there; the control lattice and the added groups go in as
before, since they follow the registers. The groups still go in after the
stitch, so no spare flop joins a chain, and the reach check runs on the
routed layout. A box is two rows high, finer than the global placer's
density grid, so a few cells still land on the reserved sites and are
legalized away.

Hold repair at the inbound ports of 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 2.1 each bit of ``s_axis_tdata`` reaches two registers, the slice's
spare word directly and its head word through the skid select (four for
bits 28 to 31, which also feed ``ready`` and the fence status). Before the
repair, at FF, both miss hold: the spare word by 42.7 ps (median) and the
head word by 25.1 ps. The repair mends each register on its own branch, so
on R24's database every hold buffer it added drove one register, 4.7 on
the spare branch and 2.8 on the head branch of a bit, and none stood ahead
of the fan-out. Part of the need is in the constraints: the hold check
launches at the reference register's early clock arrival (17 ps before the
mean at FF with OCV) and captures at the register's late one. A further
part was margin: the tree stage repaired to 10 ps on an estimate that made
the inbound banks about 13 ps later than they route.

The tree stage now gives a bit whose every register misses the margin a
shared delay first (``flow/port_hold.tcl``): one BUFx2 at a time right
behind the port buffer, until the least needy register is covered, and a
buffer that would leave the port's setup slack at SS under 50 ps is taken
out again. The general repair then tops up only the registers that still
need it. On R24's database this cut the hold buffers from 2,902 to 2,294.
On the 3.0 layout (R28) the block has 1,822 hold buffers, and each bit of
``s_axis_tdata`` carries 3.7 on its paths through the skid select (R24:
6.7), of which 597 in all are shared ahead of a fan-out. The remaining
need per bit is what the constraints ask at FF, 35 to 53 ps before the
repair on R24's database; ``make port-hold`` gives both counts by bus.

Clock trees of 3.0
~~~~~~~~~~~~~~~~~~

The core tree is held within 30 ps of its mean at SS and at FF, since the
port budgets count from the mean at every corner, and the lite tree's mean
within 10 ps of the core's at SS. On the compact floorplan the tree stage
needs no new step for the registers: the first routed pass (R27) has every
core register within 18.1 ps of the mean at SS and 9.9 ps at FF.

The SRAMs did need one. Each SRAM's buffer joins the tree near its clock
pin and climbs toward an aim of 45 ps ahead of the register mean at SS.
The climb used to stop at the first level at or past the aim; on the
compact tree one level above the nearest leaf jumped 95 ps, and
``u_factor_3`` came out 155 ps ahead, so its read data launched far ahead
of the registers that capture it and took 670 hold buffers on the SRAM
outputs. The climb now keeps the level nearest the aim. The leads are then
46.5 to 72.4 ps at SS (2.1: 18.8 to 99.9 ps). We want them at or a little
above the aim and no wider: below it the SRAM inputs' 50 ps hold needs
buffers, and far above it the outputs do.

Release 4.0: a 256-keyframe part
--------------------------------

Release 4.0 adds a second part, ``feu_kf256``, for mapping software that
keeps a window of 256 keyframes. It is the 900 MHz evaluator of release 3.0
with a pose store and an accumulator four times as deep, and it takes the
slot of release 2.1 on the chip, so the top keeps its outline, pin wiring
and power feeds. The 64-keyframe part stays as it is. One RTL carries both
parts: the define ``FEU_KF256`` (in ``design_kf256.json``) sets the keyframe
count K to 256, and without it K is 64.

What changes with K
~~~~~~~~~~~~~~~~~~~

Pose IDs are log2(K) bits wide, 8 in the new part. The header fields move
with them (``interface.rst``, Parts), so the factor tag shrinks to 12 bits.
The pose store's two copies and the accumulator's four slices become
fakeram7_256x256 (33.25 x 84.0 um), behind ``feu_sram_256x256``, which is
built as ``feu_sram_64x256`` and has its own simulation model. The factor
buffer keeps its four 64x256 macros and 64 slots.

The 256 pose-loaded bits and the 1,024 slice-valid bits (256 poses times
four slices) stay in flops in clock-gated banks, so a core reset and a drain
still clear them without a sweep of the macros. The accumulator keeps its
single five-cycle loop. Its pose-ID compare in the select cycle takes all
eight bits, so two poses whose IDs agree in their low six bits never forward
to each other. A drain reads 256 entries and sends 1,024 beats, and the
pipeline stays stopped for that long. CAPABILITY[15:8] holds K modulo 256,
which is 0 in the new part.

Everything that the new part adds is switched by K. At K = 64 the RTL
elaborates to release 3.0's registers, one for one and under the same
names, which is what lets the equivalence check prove 3.0's synthesized
netlist equal to the current RTL.

Pose write stage
~~~~~~~~~~~~~~~~

In the new floorplan the pose store stands at the east end of the south leg,
about 250 um from the inbound pins, so at K = 256 the pose store's write
(enable, ID and the 256-bit beat) goes through one register stage on its way
there. Only the macro write is delayed. The loaded bit of the pose is still
set at the edge after the pose packet is accepted, so that the loaded check
of a factor right behind it sees the bit.

The ordering rules still hold with the stage. Say the pose packet is
accepted in cycle t, so its data reaches the macros at the edge after cycle
t+1.

- A factor behind the packet has its header parsed in cycle t+1 at the
  earliest and its fourth beat in cycle t+4. It is committed only then, and
  the front end reads its poses later still, well after the write.
- A factor ahead of the packet has read its poses before cycle t, since the
  pose fence held the packet until then. The stage only moves the write
  later.
- The pose store's macros have one port, and a read would win the address.
  In cycle t+1 no factor can be reading poses: every factor ahead of the
  packet has read, and no factor behind it can be committed yet. An
  assertion in ``feu_pose_store`` checks that a staged write never meets a
  pose read, and another that a read never names a pose whose write is
  still in the stage.

Other stages at K = 256
~~~~~~~~~~~~~~~~~~~~~~~

Two more register stages and a reset copy exist only in the new part.

- The loaded check takes a stage. The two pose IDs are registered as the
  factor's header leaves the parser, and the two 256:1 reads and the
  compares are made in the next cycle. Nothing can change the loaded bits
  in between, because a pose packet is not accepted while a factor is in
  the parser, and the result is needed only at the factor's last beat, at
  least two cycles later.
- A drain's record beats go through a stage in ``feu_acc`` before the
  outbound port, since the accumulator stands in the northwest part and the
  outbound pins are on the south edge. The drain counts as finished when
  its last beat has left the stage.
- The 1,024 slice-valid bits take their reset from a registered copy of
  ``rst_n``, which takes about 1,400 loads off the reset input. The bits
  then stay clear for one cycle after the reset ends, when no update can
  reach them yet.

Size of the new part
~~~~~~~~~~~~~~~~~~~~

The first synthesis (R30) gives 66,712 cells and 18,015 registers, against
an estimate of about 64,500 cells and 3.0's 61,670 and 16,512. The
accumulator grows by 3,610 cells (960 more valid flops, their decode and the
record stage), the pose store by 1,135 (loaded flags and the write stage)
and the inbound port by 280; the other units move by less than 160 each.
The cells without the macros take 10,627 um2 (3.0: 9,822 um2), and the
macros 22,982 um2 (six 256x256 and four 64x256). LANES stays 3.

Outline and region budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 2.1's, 311.04 x 207.36 um with its notch of 108.864 x 82.080 um,
because the part takes 2.1's slot on the chip. The L core is 53,341 um2,
and the netlist with its scan flops and the macros fills 65.5% of it at the
floorplan, so the floorplan's utilization band is 60% to 70%, as for the
compact part.

Each unit was budgeted before the macros were fixed, from its routed cell
area in 3.0 (R28) plus what the new RTL adds, with 11.4% on top for the
tree, repair, hold buffers and spares (the share that the flow added on
R28). Rooms are the regions of the floorplan less the macros, taken at 0.6,
and at 0.3 in a channel that its keep-out holds to 30%.

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget (um2)
     - Planned region
     - Room at the fill (um2)
   * - Hessian former (lanes, operand register file, sequencer)
     - 5,994
     - the lanes between the two macro groups, with the band under the row
       and the strip above the factor buffer
     - 5,575 in the lanes
   * - Outbound port
     - 596
     - the lanes, over the outbound pins
     - (in the lanes)
   * - Accumulator
     - 3,021
     - the row's two 23 um channels and the band under the row
     - 2,353 in the channels, 1,445 in the band
   * - Front end with FMA and SFU
     - 2,563
     - the pose store's channel and the strip above it
     - 2,663
   * - CSR
     - 308
     - the AXI4-Lite strip west of the row
     - 612
   * - Inbound port and the macro groups' logic
     - 627
     - the inbound strip and the macros' channels
     - 1,786 in the inbound strip

The block needs about 13,100 um2 in 30,223 um2 of room, an average fill of
0.43 (R28: 0.50). The tight places are the front end's strip and the lanes,
which need about 1,000 um2 more than they hold, so the band under the row
and the strip above the factor buffer take the rest of the Hessian former.

Floorplan
~~~~~~~~~

The accumulator's four 256x256 macros stand side by side along the north
edge of the northwest part, 4.3 um below the notch line: a 12 um AXI4-Lite
strip, then ``u_acc_0`` and ``u_acc_1`` facing a 23.3 um channel and
``u_acc_2`` and ``u_acc_3`` facing another, with 6.1 um left at the east
end. The row is turned (R180 and MX) so that the macros' address, enable and
clock pins, which sit at the top of the west edge in R0, come down to the
loop in the band under the row. The floorplan check allows R180 and MX for
the 256x256 alone, for that reason. Turned, the pins sat half an M4 pitch
off the tracks on the 2.16 um row grid, so the row stands 0.024 um lower.
Snapped to the 0.432 um grid, ``u_acc_1`` and ``u_acc_2`` stand back to
back 14 nm apart, and the router counts their obstructions on M1 to M4 as
four spacing faults. The GDS has no layout for them, so sign-off does not
see these. A grid step between the pairs cleared them but changed the
global placement enough to take two control registers out of a spare's
reach (R32 pass E), so the row keeps its places.

The factor buffer keeps 2.1's two columns of two 64x256 at the west end of
the south leg, beside the inbound strip. The pose store's two 256x256 stand
side by side at the east end, one macro high, facing a 25 um channel, with
the front end guided into that channel and the strip above it. The lanes,
the operand register file and the outbound port fill the middle, about
98 x 119 um, over the outbound pins.

This is trial A of R31. Trial B, with the pose store at the west end and
the factor buffer at the east, placed 106 ps worse (-154.4 against -48.6 ps
at SS), because the front end then filled the band under the west pair and
split the accumulator's loop between the row's two channels. Trial A also
matches the RTL, whose write stage is on the pose store. The channels'
keep-outs are 20% in this part (30% in 3.0), which took the first global
route from 2,373 to 655 tracks over (R32).

The keep-outs alone did not hold the factor buffer's channel. The operand
register file reads the buffer's 256 data outputs, and unguided it filled
the channel to 21% and 28% of its area, with the pose store's write stage
another 7% (R33, routed: 35% and 32% against the check's 30%). Both are now
guided into the lanes' box during global placement. The write stage then
stands about halfway along its 250 um path from the inbound port, and the
register file reads the buffer across its east column. With them out, the
channel takes only the lanes' overflow that the keep-out allows (25% and
26% routed, R35).

Spares
~~~~~~

The pose store's macros are 84 um high, so the front end's registers at the
south end of their channel are up to 65 um from the nearest clear site
outside it (R33: 75 registers beyond the 60 um reach). Groups may stand in
that channel's middle, between the 5 um pin-face strips
(``spare_open_channels``). The factor buffer's channel stays closed, since
its registers are within reach from beside it.

Global placement leaves a few of the front end's header registers over the
pose store's west macro, where the front end's guide ends, and the legalizer
moved one of them 52 um west, 38 um from a group against the control reach
of 25 um. In this part the stitched cells are legalized before the groups
are sited (``spare_after_legalization``), and again around the groups in
the next stage.

Pins and grid
~~~~~~~~~~~~~

Every pin stands at its release 1.2 place (``flow/pin_places_1_2.csv``; the
pin check runs in place mode), and the grid is 2.1's, with the M7 feed
points at 2.1's 29 places on VDD and 20 on VSS. ``make feed-places-check``
holds the grid's points to those places, which
``flow/feed_points_2_1.toml`` keeps as 2.1's sign-off configuration listed
them.

Clock trees
~~~~~~~~~~~

The tree builder balances this part's tree as well as the compact one's:
estimated on the placed design, before the SRAMs join it, every core
register arrives within 11 ps of the mean at SS. What spread it in the first
routed layouts were the SRAM clock buffers. Each stood beside its SRAM and
joined a tree net two to four levels above the leaves, so the wire to the
SRAM, up to 110 um here, hung on that tree net. On R32 pass B two of them
put 25 fF on the trunk of 2,217 registers, which came 27 ps late, and the
registers routed from 39 ps before the mean to 41 ps after it. In this part
the buffer stands beside the driver of the tree net that it joins
(``ram_clock_tap``), and the long wire is its own. It then takes the size,
BUFx6f to BUFx16f, that lands its SRAM nearest the 45 ps lead.

Routed, the core mean comes 16 to 26 ps earlier than the tree stage
estimates it, the lite mean 2 to 4 ps, and an SRAM clock pin anywhere from
2 to 47 ps, the pose store's the most since their wires are longest. The
tree stage therefore aims the lite tree 24 ps under the core mean, and the
routing ECO stage trims both on the extracted wires (``routed_tree_trim``):
the lite tree's balance buffers and each SRAM's buffer and gate may change
threshold voltage (R, L or SL), which keeps every route. A swap is taken
back where it brings the block's worst setup or hold slack under 5 ps, or
under its value before where that was lower already. On R32 pass F the trim brought the SRAM leads from
43.1 to 70.1 ps to 42.6 to 50.1 ps.

.. list-table:: Clock figures of the routed design (R32)
   :header-rows: 1

   * - Figure
     - Budget
     - Pass B
     - Pass F
   * - Core registers against the mean at SS (ps)
     - within 30
     - -39.3, +40.9
     - -19.4, +17.1
   * - Core registers against the mean at FF (ps)
     - within 30
     - -13.5, +35.1
     - -10.7, +13.3
   * - Lite mean against the core mean at SS (ps)
     - within 10
     - +11.4
     - -5.7
   * - SRAM lead at SS (ps)
     - about 45
     - 17.5 to 74.5
     - 42.6 to 50.1

Release 4.1: a legal accumulator row
------------------------------------

Release 4.1 is the same part, ``feu_kf256``, with 4.0's RTL, netlist, die,
notch, pins and feed points. Its layout is a base-layer respin: the
accumulator's row is made legal, and the spare groups and the hold repair
are built so that their figures no longer rest on where the global placer
happens to put the front end.

The seam
~~~~~~~~

The 256x256 is 33.25 um wide, 76.97 steps of the 0.432 um die grid. With
every macro snapped to the grid, the middle pair ``u_acc_1`` and
``u_acc_2`` stood back to back 14 nm apart. Their abstracts cover M1 to M4
with one obstruction over the whole outline, so two 33.25 um wide shapes
faced each other at 14 nm, where M1 to M3 ask for 18 nm and M4's spacing
table asks 72 nm of a shape wider than 25 nm. The router counted four
faults there, one a layer. The drc check of the sign-off cannot see them,
since the kit's memories have no layout in the GDS.

The pairs now abut (``row_pairs_abut``): the east pair starts where the west
pair ends, so the two obstructions make one shape. We took abutment over a
gap because the abstract leaves nothing at that edge. The 256x256's signal
pins are all on M4 in the first 24 nm of its west edge (the east edge once
turned R180 or MX), so the edges that meet carry no signal pin. Its supply
pins cross it on M4 and stop 48 nm inside both edges, so in the abutted pair
they stand 96 nm apart, over M4's 72 nm. The east pair moves 14 nm off the
grid, which slides its M4 pins along their horizontal tracks and keeps them
on the tracks. The row keeps its 5.6 um of room at the east end. The
alternative is a gap of whole grid steps with a hard blockage
(``row_pair_gap``), 0.446 um for one step, above every layer's spacing.

Abutment assumes of a real memory that it allows two instances to abut on
these edges: its layout stays inside its outline, and the memory's own
abutment rule (a boundary ring, or shapes held half a spacing inside the
edge) makes the pair legal. A memory without such a rule needs the gap, and
the flow builds it with one setting.

The floorplan check holds the rule: the obstructions of two macros either
touch or stand at least the spacing that the technology abstract gives for
their layer, the wider shape's width and their parallel run.

Why the overflow swings
~~~~~~~~~~~~~~~~~~~~~~~

The placer's inputs of R35's seam and of the abutted row differ in one
entry, ``u_acc_2``'s place, by 14 nm (R37). Rows, taps, keep-outs, spare
sites, guides and the netlist are the same, yet the first global route went
from 511 to 892 tracks over capacity. The cause is the timing-driven global
placer's sensitivity, and the floorplan has too little margin to absorb it.

Where the margin is missing, the congestion maps show. The factor buffer's
pins face the channel between its two columns, while the operand register
file that reads it sits in the lanes' box east of the east column. Their 674
nets cross that column, where only M5 to M7 are free and M6 is the one
horizontal layer. That crossing runs near its capacity in every placement.
When a Hessian lane or an accumulator slot moves, as a 14 nm or 0.43 um move
of a macro can make it do, the crossing overflows and the overflow spreads
over the macros. The stability set of the abutted row gives 558 to 4,552
tracks at the first global route against a bar of 794, and three attempts
at margin (guides on the two units that move, routability-driven placement,
a lane guided to its register file) made it worse. The guide attempt showed
that a guide region is a fence: it keeps every other cell out of its box.

A floorplan that removes the crossing would turn a factor buffer column to
face the lanes or take the register file into the factor buffer's channel.
Release 4.1 does not make that change, and the stability bars stay on the
pending list with this cause.

Spare reach by construction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups were sited on the legalized cells, and the improvement pass
after them carried header registers 35 to 50 um away. Now the improvement
pass runs in the spares stage, before the siting
(``spare_after_improvement``), and the detailed placement stage only
legalizes around the groups, failing if a cell moves more than the spare
allowance of 4 um. The siting aims at the reach less that allowance, so the
reach holds by construction, and the control reach is 22 um in this part.
In every case of R37 the worst control register lies 17.1 to 20.0 um from a
spare of each kind, with at most 3.1 um of legalization.

Hold repair at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold repair at global route timed on the global routes' estimate, which
put register pairs 2.4 ps further apart in the median than their routed
clocks (R32), and it put in about 1,000 buffers on that error. In this part
the two hold repairs of that stage time on the placement's estimate, on
which the trees were balanced (``hold_placement_estimate``). The stage now
puts in 29 buffers on the chosen layout, and the routed layout has 643 hold
buffers between registers against R35's 878 and R28's 678.

Checks of the compact part
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every change above is switched by a setting of the 256-keyframe part, and
unset it gives the earlier code. ``make compact-place-check`` places the
compact part and compares its placed DEF with R28's, and every commit that
touches the layout scripts gives its result.

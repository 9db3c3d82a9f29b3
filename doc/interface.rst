Interface of the factor evaluation unit
=======================================

The factor evaluation unit (``feu``) takes keyframe poses and pose-graph
factors on a 256-bit inbound AXI4-Stream, evaluates each factor, sends the
off-diagonal Hessian block and the error of every factor to the sparse solver
on a 256-bit outbound AXI4-Stream, and adds the two diagonal blocks and their
gradients into one accumulator entry per pose. A drain packet sends every
accumulator entry out and clears it. A 32-bit AXI4-Lite port gives status,
counters and an interrupt. This document says what is seen at the ports and
registers, fully enough to verify the block from it. How the values are
computed is in ``plan.rst``, and the reference model in ``model/`` is
bit-exact to the RTL.

Parts
-----

The block is built in two parts that differ only in the number of keyframes
K, which is the number of pose slots and accumulator entries. Pose IDs are P
bits wide, and every field that holds a pose ID or the factor tag moves with
P. Everything else in this document holds for both parts.

.. list-table::
   :header-rows: 1

   * - Part
     - K
     - P
     - Factor tag
     - Drain
   * - 64-keyframe part (releases 1.0 to 3.0)
     - 64
     - 6
     - 16 bits
     - 64 records, 256 beats
   * - 256-keyframe part (``feu_kf256``, release 4.0)
     - 256
     - 8
     - 12 bits
     - 256 records, 1,024 beats

Ports
-----

Every input is sampled, and every output driven, at the rising edge of the
port's clock. Every port is registered inside the block. The only paths from
an input to an output are the four ready outputs, each of which is its
register ANDed with its domain's reset input.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - clk
     - synchronous reset of the core domain, active low
   * - ``lite_clk``
     - in
     -
     - AXI4-Lite clock, 450 MHz, divided from ``clk`` at the chip top; its
       rising edges coincide with every other rising edge of ``clk``
   * - ``lite_rst_n``
     - in
     - lite_clk
     - synchronous reset of the lite domain, active low
   * - ``s_axis_tvalid``, ``s_axis_tdata[255:0]``, ``s_axis_tlast``
     - in
     - clk
     - inbound stream
   * - ``s_axis_tready``
     - out
     - clk
     - inbound ready, low whenever ``rst_n`` is low
   * - ``m_axis_tvalid``, ``m_axis_tdata[255:0]``, ``m_axis_tlast``
     - out
     - clk
     - outbound stream
   * - ``m_axis_tready``
     - in
     - clk
     - outbound ready
   * - ``s_axil_awvalid``, ``s_axil_awaddr[11:0]``
     - in
     - lite_clk
     - write address
   * - ``s_axil_awready``
     - out
     - lite_clk
     - low whenever ``lite_rst_n`` is low
   * - ``s_axil_wvalid``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in
     - lite_clk
     - write data
   * - ``s_axil_wready``
     - out
     - lite_clk
     - low whenever ``lite_rst_n`` is low
   * - ``s_axil_bvalid``, ``s_axil_bresp[1:0]``
     - out
     - lite_clk
     - write response
   * - ``s_axil_bready``
     - in
     - lite_clk
     -
   * - ``s_axil_arvalid``, ``s_axil_araddr[11:0]``
     - in
     - lite_clk
     - read address
   * - ``s_axil_arready``
     - out
     - lite_clk
     - low whenever ``lite_rst_n`` is low
   * - ``s_axil_rvalid``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out
     - lite_clk
     - read data
   * - ``s_axil_rready``
     - in
     - lite_clk
     -
   * - ``irq``
     - out
     - lite_clk
     - interrupt, active high, level
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the test enable of every clock gate; 0 in
       functional use
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs (0 in the RTL; the chains are stitched after
       placement)

Word ``n`` of a 256-bit beat is ``tdata[32n+31:32n]``. Every data word is an
IEEE 754 binary32 number.

Inbound packets
---------------

Every beat starts with a control word in word 0. Bits [31:28] of a control
word give its type.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Other fields
   * - 0x1
     - pose header
     - [P-1:0] pose ID
   * - 0x2
     - factor header
     - [P-1:0] pose ID i, [2P-1:P] pose ID j, [27:2P] factor tag
   * - 0x3
     - drain header
     -
   * - 0x4
     - continuation
     - [2:0] beat index within the packet

Fields that the table does not name are ignored on input and sent as zero on
output. For example, a factor header of the 256-keyframe part with pose IDs
200 and 72 and tag 0xABC is 0x2ABC_48C8, and the same IDs cannot be sent to
the 64-keyframe part, whose header 0x2ABC_48C8 names pose IDs 8 and 35 and
tag 0xABC4.

A **pose packet** is one beat with ``tlast`` high: word 0 pose header, words
1 to 4 the quaternion (w, x, y, z), words 5 to 7 the translation (x, y, z).
The quaternion is expected to be of unit length, and the block does not
normalize it. The measured rotation vector of a factor must have a length of
at most 2 pi; a longer one still gives a result bit-exact to the model, but
not the error that the formulas describe.

A **factor packet** is four beats, with ``tlast`` high on the fourth only.

.. list-table::
   :header-rows: 1

   * - Beat
     - Word 0
     - Words 1 to 7
   * - 0
     - factor header
     - measured rotation vector (x, y, z), measured translation (x, y, z),
       word 7 ignored
   * - 1
     - continuation, index 1
     - information entries 0 to 6
   * - 2
     - continuation, index 2
     - information entries 7 to 13
   * - 3
     - continuation, index 3
     - information entries 14 to 20

The information matrix is the symmetric 6x6 matrix of the error (translation
first, then rotation). Its upper triangle is sent row by row: entries 0 to 5
are row 0 (columns 0 to 5), entries 6 to 10 are row 1 (columns 1 to 5), and
so on to entry 20, row 5 column 5.

A **drain packet** is one beat with ``tlast`` high and a drain header. Words
1 to 7 are ignored.

Malformed packets
~~~~~~~~~~~~~~~~~

A packet is malformed when its first beat is not a pose, factor or drain
header, when ``tlast`` comes earlier or later than the header's length, or
when a later beat of a factor does not start with a continuation word of the
right index. A malformed packet is dropped whole: every beat is accepted and
discarded up to and including the next beat with ``tlast`` high, nothing of it
is stored, and PACKET_ERRORS counts it once, at the beat that makes it
malformed. For example, after a core reset in the middle of a factor packet,
the beats that remain start with continuation words, so they are dropped as
one malformed packet.

A well-formed factor whose pose IDs are equal, or that names a pose that has
not been loaded since ``rst_n`` was last low, is dropped: it produces no
record and no accumulator update, and FACTOR_ERRORS counts it. The check is
made when the factor's last beat is accepted, against the poses loaded by
then.

Ordering
~~~~~~~~

Packets take effect in stream order.

- Pose fence. A pose packet waits (``s_axis_tready`` low while it is the next
  beat) until the front end has taken every earlier factor and drain from the
  factor buffer and every earlier factor has read its poses. A factor therefore
  always uses the poses loaded before it in the stream, and a pose packet
  overwrites any earlier value of that pose ID. Because the port must see
  the next header before it can tell whether the fence applies,
  ``s_axis_tready`` is low for at least one cycle after the last beat of
  every packet, so the first beat of the next packet is taken two cycles
  after the last beat of the one before at the earliest.
- Drain barrier. Every update of the factors ahead of a drain is in the
  accumulator before the drain reads it, and factors behind the drain add
  nothing until the drain has completed (Registers).
- The factor buffer holds 64 factors and drains. When it is full,
  ``s_axis_tready`` stays low.
- Other waits. Apart from a core reset and the reasons above, the port holds
  a beat back for at most two cycles: a waiting pose packet is taken up to two
  cycles after the fence opens, and a beat waits one cycle when the buffer has
  just stopped being full, when it is a header presented to an idle port while
  the fence is closed, or when an accepted beat waits for the factor buffer
  macro that the front end is reading.
- Outbound order. A drain's K records leave after the record of every factor
  ahead of it and before the record of any factor behind it.

Outbound records
----------------

Every beat starts with a control word in word 0, and the last beat of a
record has ``m_axis_tlast`` high.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Other fields
   * - 0x5
     - factor record header
     - [P-1:0] pose ID i, [2P-1:P] pose ID j, [27:2P] factor tag
   * - 0x6
     - drain record header
     - [P-1:0] pose ID
   * - 0x4
     - continuation
     - [2:0] beat index within the record

A **factor record** is six beats. Beat 0 holds the header, the error e (words
1 to 6) and H_ij entry 0 (word 7). Beats 1 to 5 hold a continuation word and
H_ij entries 1 to 35, seven to a beat. H_ij is the 6x6 off-diagonal block of
the factor's 12x12 Hessian, rows belonging to pose i and columns to pose j,
sent row by row (entry 6a + b is row a, column b).

The error is e = (rho, phi): the translational part rho (words 1 to 3) and
the rotation vector phi (words 4 to 6) of the SE(3) logarithm of
Z^-1 T_i^-1 T_j, where T_i and T_j are the two poses and Z the measurement.

A **drain record** is four beats for one pose. Beat 0 holds the header and
H_pp entries 0 to 6, beat 1 a continuation word and entries 7 to 13, beat 2 a
continuation word and entries 14 to 20, beat 3 a continuation word, the
gradient g_p (words 1 to 6) and zero in word 7. H_pp is the sum of the
diagonal blocks H_ii (for factors where the pose is i) and H_jj (where it is
j), sent as an upper triangle in the order of the information matrix; g_p is
the sum of the gradients. An entry to which nothing was added since the last
drain or ``rst_n`` sends zeros.

Factor records leave in the order of the factors in the inbound stream. A
drain sends K records, for pose IDs 0 to K-1 in that order, then clears every
entry.

The numbers in every record are bit-exact to the reference model. The sums
in an accumulator entry are taken in stream order of the factors, with
round-to-nearest-even after each addition.

Throughput
----------

The block evaluates one factor every floor(1280 / LANES) core cycles (320 at
four lanes) when the inbound stream supplies factors at that rate and the
outbound stream is always ready. The figure is held in the capability
register. A factor's record starts to leave between two and four periods after
its last beat is accepted, when nothing is ahead of it and the outbound stream
is ready. Back-pressure on the outbound stream stops the whole pipeline, and
nothing is lost.

Registers
---------

Addresses are byte addresses on the AXI4-Lite port; every register is 32 bits
wide and word aligned, and ``awaddr[1:0]`` and ``araddr[1:0]`` are ignored.
Counters count since ``rst_n`` was last low, wrap at 2^32, and read as zero
during and after a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CAPABILITY
     - RO
     - [7:0] LANES, [15:8] pose slots K modulo 256, [23:16] factor slots
       (64), [31:24] version (0x02)
   * - 0x004
     - STATUS
     - RO
     - [0] core in reset (``rst_n`` low), [1] busy (a factor or drain is
       stored or in evaluation), [2] drain in progress, [3] a pose packet is
       held by the fence, [14:8] factor buffer occupancy (0 to 64)
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - [0] drain done, [1] packet error, [2] factor error, [3] factor
       buffer full
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - [3:0], as IRQ_STATUS
   * - 0x010
     - FACTOR_COUNT
     - RO
     - factor records sent
   * - 0x014
     - PACKET_ERRORS
     - RO
     - malformed packets dropped
   * - 0x018
     - FACTOR_ERRORS
     - RO
     - factors dropped for equal or unloaded poses
   * - 0x01C
     - FORWARD_COUNT
     - RO
     - accumulator updates that took in-flight data from an earlier update;
       the count depends on timing and stalls, and its value is not specified
   * - 0x020
     - DRAIN_COUNT
     - RO
     - drains completed
   * - 0x024
     - SCRATCH
     - RW
     - 32 bits, for software's use

Bits that the table does not name read as zero, and writes to them are
ignored. A drain counts as completed (DRAIN_COUNT, IRQ_STATUS[0]) when its
last beat enters the outbound port's two-beat FIFO, so up to two beats can
still wait for the sink; from then on the drain no longer counts in STATUS[1]
or STATUS[2].

CAPABILITY[15:8] reads 64 (0x40) in the 64-keyframe part and 0 in the
256-keyframe part, which software takes as 256 slots. The pose-ID width P and
the tag width follow from it.

``irq`` is high while (IRQ_STATUS AND IRQ_ENABLE) is not zero. IRQ_STATUS
bits 0 to 2 are set when the matching counter (DRAIN_COUNT, PACKET_ERRORS,
FACTOR_ERRORS) changes. Bit 3 is set at a ``lite_clk`` edge that sees the
factor buffer full (STATUS[14:8] reads 64) when the ``lite_clk`` edge before
it saw the buffer not full. It marks the buffer filling, not the buffer being
full, and software can clear it while the buffer stays full. Bit 3 is never
set while STATUS[0] reads 1. A bit is cleared by writing 1 to it. A set and a
clear of the same bit in one cycle leave it set. A counter event in the last
``lite_clk`` cycle before ``rst_n`` goes low may or may not set its bit,
because the counters are cleared by the reset.

Writes honour ``wstrb`` on IRQ_STATUS, IRQ_ENABLE and SCRATCH. A write to a
read-only register is ignored and answered with OKAY. An access to an address
that the table does not list is answered with SLVERR (``2'b10``), and a read
of one returns zero.

The port accepts a write address and write data independently, in either
order or together, and holds ``s_axil_awready`` or ``s_axil_wready`` low
once it has one of them until the B handshake of that write. It answers a
write with ``s_axil_bvalid``, held until ``s_axil_bready``. A read is
answered with ``s_axil_rvalid``, held until ``s_axil_rready``; a new read
address is not accepted before then. ``s_axil_bvalid`` goes high at the
``lite_clk`` edge after the one that accepts the write's last part, and
``s_axil_rvalid`` at the edge after the one that accepts the read address.
A read and a write may be in progress at the same time. A read returns the
register as written by every write whose last part was accepted before the
edge that accepts the read address; a write accepted at that edge or later
does not change what it returns.

Resets
------

Both resets are synchronous and active low. ``rst_n`` must stay low for at
least two ``clk`` cycles and ``lite_rst_n`` for at least one ``lite_clk``
cycle. ``rst_n`` is also the reset of both stream partners: the integrator
must reset the inbound source and the outbound sink with it, so that the
inbound stream starts again at a packet boundary and the sink drops a record
that was cut short. The control words let both ends find the next packet or
record boundary without that rule, because a beat that starts with a
continuation word is never a packet's first beat.

A core reset (``rst_n`` low) alone clears the core domain: the inbound buffer
and parser, the loaded-pose flags, the factor buffer, the evaluation
pipeline, every accumulator entry (read as zeros afterwards), the outbound
port and the counters. ``s_axis_tready`` is low while ``rst_n`` is low, and
``m_axis_tvalid`` is low from the first edge at which ``rst_n`` is low until
a record is ready again. The lite domain keeps IRQ_ENABLE, IRQ_STATUS and
SCRATCH, reads STATUS[0] as 1 while ``rst_n`` is low, reads the counters as
zero, and sets no IRQ_STATUS bit for the reset itself.

A lite reset (``lite_rst_n`` low) alone clears IRQ_ENABLE, IRQ_STATUS,
SCRATCH and the port's state, holds ``irq`` low, and holds the three ready
outputs low. A response in progress is lost. The core domain runs on
unaffected, and its counters keep their values. Counter changes while
``lite_rst_n`` is low set no IRQ_STATUS bit. The buffer is still sampled at
every ``lite_clk`` edge of a lite reset, so a buffer that is full at the
reset's last edge sets no bit 3 afterwards.

After either reset the port behind it accepts a transfer in the first cycle
after the reset ends: ``s_axis_tready`` is high in the first ``clk`` cycle
with ``rst_n`` high (unless the port is full), and the three AXI4-Lite ready
outputs are high in the first ``lite_clk`` cycle with ``lite_rst_n`` high.
A drain accepted in the first cycle after ``rst_n`` sends K records of zeros.

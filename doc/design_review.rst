Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
each looking for one class of fault (ordinary operation, limits and mode
changes, budgets) by working concrete cases through it. A second reading
later added the cases R2-1 to R2-3. The specification then changed the
architecture (lockstep periods, a scheduled front end, control words in every
beat, the accumulator's hold-before-read rule), and an independent review of
it added R3-1 to R3-8. Each row gives the failing case, the fix
now in the specification, and the test or run in this repository that shows
it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - With one slice update a cycle and a five-cycle loop, update n+4
       reads the macro that update n writes in that cycle. If the write
       wins, the read is lost and the entry is built on stale data.
     - A read that meets a write on its macro takes the written data when
       pose and slice match, and otherwise waits before it reads. Updates
       carry a word mask and leave the lanes as words finish, so
       forwarding at distances 1 to 4 is ordinary traffic.
     - Assertion in ``feu_sram_64x256``; ``tests/cases/feu_acc_tb.sv`` at
       every spacing 1 to 6; bench runs ``test=odometry`` and
       ``test=workload``.
   * - DR-2
     - medium
     - A zero measured rotation or an identity error gives sqrt(0) = 0 and a
       reciprocal of +Inf, and 0 x Inf = NaN spreads into the record and
       both accumulator entries.
     - Exp uses even series below theta^2 = 2^-12. Log uses the form
       (2/w) Pa(s/w^2) for rotations up to 90 degrees, which has no
       division by the angle, and the reciprocal square root of the other
       form takes max(s, 1/4). No reciprocal of a zero angle is formed.
     - Bench run ``test=small_angle``; ``model/check_double.py`` against a
       double-precision reference.
   * - DR-3
     - medium
     - The operand register file's own word counts give far more cells
       than its budget, and four lanes came to about 60,000 cells.
     - Budgets redone, the register file split into a broadcast register
       and per-lane selects, LANES set from the first synthesis.
     - First synthesis with cells per module, recorded in ``runs/``.
   * - DR-4
     - low
     - At one factor per 256 or more cycles no port sequence reached the
       accumulator's forwarding path.
     - Slice updates leave word by word as the lanes finish them, so
       forwarding happens in every factor.
     - FORWARD_COUNT checked non-zero in ``test=workload``; coverage and
       mutants of ``feu_acc``.
   * - DR-5
     - medium
     - A clearing sweep after reset lets a drain in the first cycle after
       ``rst_n`` read entries before they are cleared.
     - A valid bit for every pose and slice, cleared by ``rst_n`` and by a
       drain; an invalid slice reads as zero. There is no sweep.
     - Bench run ``test=reset_core`` (drain in the first cycle after the
       reset, 64 zero records).
   * - DR-6
     - medium
     - A registered ready is still 1 at the first edge at which a reset is
       sampled low, so a beat or an address is taken into logic that is
       resetting and lost.
     - Each ready output is its register ANDed with its domain's reset
       input. These are the only input-to-output paths, and the reset ports
       get input budgets that fit the gate.
     - The bench's handshake monitor in ``test=reset_core`` and
       ``test=reset_lite``.
   * - DR-7
     - medium
     - With the chip top's own drop above the feed points, the chip total
       could exceed 3%.
     - Not adopted as a change of limit: the 3% is the block's, measured
       from its M7 feed points, and the block is one level. The grid is
       sized for about 2%.
     - ``signoff`` ir on the routed grid with the 50 um feed lattice as
       ``power.sources``.
   * - DR-8
     - low
     - The plan put the macro pins on a short edge; they are all on M4
       along the 46.8 um west edge.
     - Orientations R0 and MY only, with the pin edge facing its channel.
     - ``scripts/check_floorplan.py`` in CI.
   * - DR-9
     - low
     - Clocks that the sign-off configuration does not relate are taken as
       unrelated, so every path between core_clk and lite_clk would be
       flagged as a crossing.
     - ``related_clocks`` names the two clocks in ``signoff/feu.toml``.
     - ``signoff`` crossings in the first full run.
   * - DR-10
     - low
     - A head read by the front end and a tail write of an inbound beat can
       meet on one factor-buffer macro.
     - The read goes first and the beat waits one cycle in the skid buffer.
     - Assertion in ``feu_sram_64x256``; bench run ``test=full``.
   * - R2-1
     - high
     - Updates W (slice 1), A, V (slice 0) and U (slice 1) of one pose read
       in consecutive cycles. If V waits after its read for A's sum, the
       loop takes seven cycles, U's select no longer sees W in flight, and
       U's write-back erases W's contribution.
     - Held before the read: an update starts only when the sums it needs
       will be ready in its select cycle, and nothing stalls between read
       and write-back, so the loop is always five cycles.
     - The first sequence of ``tests/cases/feu_acc_tb.sv`` (slices 1, 0, 0,
       1 on consecutive cycles).
   * - R2-2
     - medium
     - The top can deliver ``lite_clk`` up to tens of picoseconds after
       ``clk``. With both port edges taken as aligned, a path between the
       clocks that closes with zero hold slack fails in silicon, and the
       Liberty view hides it from the top.
     - The integration notes allow at most 20 ps between the two clock
       ports in either direction, and the constraints add 20 ps to the setup
       and hold uncertainty of every path between the clocks.
     - ``signoff`` timing in both modes and corners with
       ``constraints/feu_func.sdc``.
   * - R2-3
     - medium
     - A core reset in the middle of a factor packet: afterwards the rest
       of the packet is parsed as new packets, and a record cut short has no
       tlast.
     - ``rst_n`` resets both stream partners, by the integration rules.
       Every beat also starts with a control word, and a beat that starts
       with a continuation word is never a packet's first, so the rest of a
       cut packet is dropped as one malformed packet.
     - Bench runs ``test=malformed`` (continuation words where a header is
       expected) and ``test=reset_core``.
   * - R3-1
     - high
     - The plan said how a drain reads the accumulator but not how it passes
       through the lockstep periods. Read literally, a drain at the head of
       the buffer could start while the factors ahead of it were still in
       the lanes, or wait for an empty queue that already held a later
       factor's update while that update waited for the drain.
     - The drain is a token in its factor slot. It starts in cycle 16 of its
       lanes period, after every earlier update has left the lanes, and the
       pipeline stops until its last beat is in the outbound FIFO. It never
       waits for a later update.
     - Bench run ``test=backpressure +case=drain_barrier`` (drains right
       behind factors and factors right behind drains, with random
       back-pressure).
   * - R3-2
     - medium
     - The order of a drain's records against the record of a factor behind
       it was not stated, and under back-pressure a later factor's record
       could overtake the last drain records.
     - The interface states the order, and the pipeline stays stopped until
       the last drain beat is in the outbound FIFO.
     - Same run as R3-1, compared beat by beat.
   * - R3-3
     - medium
     - The plan had no floorplan, pins or power grid to hold the layout to.
     - The floorplan, pin edges, grid and technology set-up are in
       ``plan.rst``, with sizes from the first synthesis.
     - ``scripts/check_floorplan.py`` in CI.
   * - R3-4
     - low
     - An event in the last lite cycle before a core reset can be cleared by
       the reset before the lite domain compares the counter.
     - Stated in the interface as an event that may or may not set its bit.
     - None needed beyond the stated rule; ``test=reset_core`` checks that the
       reset itself sets no bit.
   * - R3-5
     - low
     - The counter copies under a lite reset were unspecified, and either
       natural choice set a status bit without an event or lost the rule.
     - The copies take the counters' values while ``lite_rst_n`` is low.
     - ``tests/cases/feu_csr_tb.sv`` and bench run ``test=reset_lite``.
   * - R3-6
     - low
     - Phase D needs e[k], which the broadcast register did not list.
     - The broadcast register carries e[k] (43 words).
     - Gradients compared in every drain record of the bench.
   * - R3-7
     - low
     - At five lanes the front end's program held only NOPs.
     - The program is scheduled at five lanes too (a conflict search after
       list scheduling), with 2 cycles of slack.
     - The cycle-by-cycle schedule check in ``model/gen_tables.py``.
   * - R3-8
     - low
     - No range was given for the measured rotation; beyond 2 pi the table
       step clamps and q_z is far from unit length.
     - The interface limits the measured rotation to 2 pi.
     - ``model/check_double.py`` with angles up to 2 pi.

Release 1.2 plan
----------------

The plan's section on the metal-only change of release 1.2 was read once
more, for faults between its parts, before the change was made. Its rows
name the run records R12 (the change from a clean checkout) and R13 (the
release run).

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-11
     - high
     - "Factor buffer full" set at every lite edge that sees the buffer
       full, with set winning over clear: under load the buffer reads 64
       almost all the time, so a W1C write meets a set, the bit stays 1 and
       irq stays high until the source stops.
     - The bit is set at the lite edge that first sees the buffer full
       after one that saw it not full. A third register holds the previous
       sample and keeps following the buffer through a lite reset.
     - Patched bench run ``test=buffer_full`` (a full buffer with the
       outbound stream held back, W1C, drain and refill, lite reset with the
       buffer full), and ``make eco-bench-negative``, where it fails on
       1.1's register file; R12.
   * - DR-12
     - high
     - The change's configuration kept the design JSON of 1.1, so bench,
       gatesim, coverage, mutants and rtl would judge 1.1's RTL and bench.
     - ``signoff/feu_eco.toml`` names ``eco/design.json``, which lists the
       patched copy that ``make eco-src`` builds, in CI too.
     - R12's whole run of ``feu_eco``; CI's ``--only lock,design,bench``
       on ``feu_eco`` and ``make eco-bench-sim``.
   * - DR-13
     - high
     - The clock tree routes on M4 to M7 and long nets use M5, and the usual
       ECO route destroys and reroutes every net whose pins change, so
       joining a lite leaf or a reset net rewrites M5 and V4 shapes.
     - A joined net keeps its 1.1 wiring as fixed shapes and only its added
       branch is routed, on M2 to M4 (``flow/eco_route.tcl``). A net that
       loses a pin is routed again only if its 1.1 wiring lies below M5.
     - ``frozen`` with M5 to M7 and V4 to V6 held, and
       ``scripts/compare_masks.py`` between the 1.1 and 1.2 GDS (R12).
   * - DR-14
     - medium
     - Threading a new lite flop into the nearest scan link could join it
       to core flops, making two tree crossings in a chain without a
       lockup latch.
     - The three flops go into the link from ``scratch[10]`` to
       ``packet_error_copy[11]``, both on the lite leaf that clocks them.
     - Scan shift run on the routed 1.2 netlist (chain 0 at 2,067
       flops); shift-mode hold in R12's sign-off run.
   * - DR-15
     - not adopted
     - The lock check was held to fail for a configuration of another name
       that includes ``feu.limits.toml``.
     - The lock check passes on ``feu_eco``; its own goals stay in its
       configuration.
     - CI's lock check on ``feu_eco``.

Release 2.0 plan
----------------

The plan's section on the 900 MHz speed grade was read with its locked limits
and bench, for faults between the parts, before the work began. The rows
name the run records R14 (trial netlist), R15 (first routed pass), R16 (the
clean-checkout sign-off) and R17 (the release run), and R18 to R20, the
layout with the port buffers held at their pins, its sign-off and its
release run.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-16
     - high
     - At 1.111 ns, rst_n's 0.35 ns budget of release 1.2 and
       s_axis_tready's 0.6 ns leave 0.126 ns after uncertainty for a path
       that took 0.224 ns in 1.2 (a 40 ps hold buffer on the reset trunk
       among it). At 2.222 ns, lite_rst_n's 0.9 ns and the 1.25 ns of the
       AXI4-Lite readies leave 0.037 ns. The bench's rule checkers fail a
       ready that is high at any edge with its reset low, so the gates must
       stay combinational.
     - The reset budgets are the specification's, in the locked limits:
       rst_n 0.25 ns and lite_rst_n 0.6 ns, which leave 0.226 ns and
       0.337 ns for the gate paths. No hold buffer or delay cell may sit on
       the gate's branch of a reset. The integration notes give the top its
       reset timing. Since R18 the hold repairs are kept off the nets
       between a reset and the ready outputs it gates, because with the
       ready outputs' buffers held at their pins the repair put a hold
       buffer on ``rst_n``'s gate branch.
     - ``make reset-gate-check`` (setup at SS, hold at FF, no delay cell on
       the four paths) and ``make reset-gate-check-negative``; sign-off slack
       and sdc of ``feu_900`` in R15, R16, R18 and R19; the bench's reset
       runs with the rule checkers.
   * - DR-17
     - medium
     - A sixth FMA stage was thought to have two cycles of room, but
       427 x 3 = 1,281 lane cycles is over the goal. The schedule ROM issues
       step k + 1 exactly when step k leaves a five-stage FMA, without
       interlock, and the period is a constant, so a sixth stage with the
       same ROM still reports 426 cycles while every step adds another
       chain's result.
     - The FMA stays at five stages unless its paths cannot close there; a
       sixth stage would regenerate both schedules, the round constants and
       the ROM checker first. The trial netlist at 1.111 ns placed within
       5% of the period with the five stages unchanged, so no sixth stage
       was made.
     - R14 (placed WNS by class, FMA +50.0 ps), R15 and R16 (sign-off
       setup at SS); the workload's factor_cycles (426) and the locked
       bench's results.
   * - DR-18
     - medium
     - The locked 1.2 bench fails the lock check of main's 1.1
       configuration, and copying it in makes the 1.2 patch step fail,
       since the patch would apply twice.
     - In the same change as the lock, 1.2's change is folded into
       ``rtl/feu_csr.sv``, its unit bench and ``doc/interface.rst``; the
       model holds no register and needs no change. The 1.2 configuration,
       patches and ECO targets leave main and stay at 1.2's release commit
       963bf3c, from which 1.2 is rebuilt to its recorded checksums.
     - ``signoff run signoff/feu_900.toml --only lock,design,bench`` in CI;
       the README's release table; the rebuild of 1.2 in R14.

Release 2.1 plan
----------------

The plan's section on power recovery at 900 MHz was read against the RTL and
the power tables of release 2.0, for faults between the parts, before the
work began. The rows name the run records R21 (trial netlist), R22 (first
routed pass), R23 (the clean-checkout sign-off) and R24 (the release run and
views).

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-19
     - high
     - Every bank is reset synchronously. A bank gated on its rare load
       alone keeps its value through a reset: FACTOR_COUNT, loaded once in
       426 cycles, survives ``rst_n`` and reads nonzero during the reset;
       SCRATCH, gated on its write, survives ``lite_rst_n``; the drain and
       error counters keep counts while their lite copies clear, so
       IRQ_STATUS sets at the first lite edge after the reset; the
       accumulator's slice-valid bits stay set and a drain after reset sends
       old macro contents (the case of DR-5).
     - A gated bank with a reset value has its domain's reset in its
       enable: ``rst_n`` low, ``lite_rst_n`` low, or the lite copy of the
       core reset. The pipeline gates of the front end and the Hessian
       former open while ``rst_n`` is low too.
     - The locked bench's ``reset_core`` and ``reset_lite`` runs and the
       drain right after reset (``tests/cases/feu_acc_reset_tb.sv``, which
       fails without the reset term of the slice-valid gates); gate-level
       runs of the synthesized and routed netlists from random and all-ones
       starts and the four-state reset run in R23 and R24.
   * - DR-20
     - low
     - A stuck-on SRAM gate enable on a net of its own changes no output,
       and the mutants are drawn without assertions, so a wrapper assertion
       answers no mutant.
     - The SRAM gate's enable is the chip enable net that the macro
       samples, so a stuck-on enable also forces an access that the bench
       sees. The wrapper's check that the macro's clock rises only with an
       access stays as a simulation check.
     - The mutants check in R22, R23 and R24 (29 of 30 and 18 of 20 caught;
       no survivor in a gate); ``make bench-sim-negative`` with the gate held
       open.
   * - DR-21
     - low
     - The plan's split of 2.0's power left out the SRAMs' 1.3 mW of leakage
       and pin switching, which gating does not change (25.0 + 24.2 + 23.1
       = 72.3, not 73.6 mW).
     - Split restated: SRAM gating alone gives about 49.4 mW plus the access
       cycles (2.69 pJ a macro access), the plan's aim about 46.3 mW plus the
       access cycles; the 55 mW goal stands.
     - The sign-off power of each routed layout with the power table by
       unit and kind: 50.1 mW with the SRAM gates alone and 44.4 mW with
       every gate (R21, R22), 44.8 mW in R24.
   * - DR-22
     - high
     - The plan for release 3.0 copied the specification's outline rules
       but left out its 50% starting utilization without saying so. At 50%
       the 26,564 um2 of cells and macros need 2.1's 311 x 207 um die, so
       the 50,000 um2 goal and the 50% rule cannot both hold, and 2.1's
       utilization band of 45% to 58% stops the compact floorplan.
     - 50% is the sizing rule of the specification's part, whose outline
       stays with releases 1.0 to 2.1. The compact part is sized by its die
       goal, about 65% of the L core at the start, and the floorplan's band
       is 60% to 70%. The README gives both parts' outlines.
     - The floorplan stage's utilization, 65.7% of the L core (R26); the
       die goal of ``feu_compact`` in the sign-off, 49,381 um2 (R28, R29);
       the README's targets.
   * - DR-23
     - high
     - The plan's cell fill used the free area without the macros' halos
       and the routed additions; split by unit, the south leg's middle and
       the accumulator's columns cannot hold their logic, and the one lever
       named, 20 um channels, takes room from the accumulator's adders.
     - Each region is budgeted from 2.1's area by unit with its share of
       tree, repair, hold buffers and spares, and about 3,400 um2 of the
       south leg's logic is planned into the empty northwest part east of
       the pose store, with the data flow for it (``doc/plan.rst``, Region
       budget).
     - ``make region-reports`` on each trial: density and overflow by
       region, the units' areas by region (R26, R27, R28).
   * - DR-24
     - medium
     - The gate "no overflow at global route" cannot pass as the records
       count overflow: R24 had 794 tracks over the adjusted capacity on 544
       edges, none short of real tracks, and a smaller core has more.
     - The gate is stated in the records' terms: no edge short of real
       tracks, adjusted overflow no worse than R24's and read by region, the
       lanes' region no worse than R24's, and the lanes' wire lengths beside
       R24's.
     - The four floorplan trials of R26; the taken floorplan has 256 tracks
       on 219 edges and 4 edges in the lanes' region. The signed-off layout
       has 208 tracks on 174 edges and 8 single-track edges in the lanes'
       region (R27, R28), which the README lists as open.
   * - DR-25
     - medium
     - Putting the spare groups in before global placement would take the
       260 spare flops into the scan stitch, which stops on flops clocked
       from a tie, and 1.1's rule needs placed registers to find the gaps
       in reach.
     - Sites on the base spare lattice are held by placement blockages
       from before global placement; the groups go in after the scan stitch,
       as in 1.1, and the reach check runs then.
     - The spare check and its negative on the routed 3.0 netlist, with the
       7 reserved sites each holding a group; the scan stitch and the shift
       run (R27, R28).
   * - DR-26
     - low
     - The plan held the core tree to 30 ps of its mean at SS only, while
       the port budgets count from the mean at every corner; the fast
       corner went unread.
     - The core tree stays within 30 ps of its mean at SS and at FF.
     - The clock report of each routed 3.0 layout at SS and FF: within
       18.1 ps of the mean at SS and 9.9 ps at FF (R28).

Release 4.0 plan
----------------

The plan's section on the 256-keyframe part was read against release 3.0's
floorplan, RTL and run records, the kit's views of the 256x256 macro and
the locked limits, for faults between the parts, before the work began. The
rows name the run records R30 (trial synthesis), R31 (floorplan trials) and
R32 (first routed layout). R33 is the first clean-checkout sign-off of
``feu_kf256``, whose own checks failed, R35 the one that passed, R34 the
clean-checkout sign-off of ``feu_compact`` and R36 the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-27
     - high
     - The first floorplan split the accumulator into two pairs 235 um
       apart, each with its own adders and forward selects. In the
       accumulator's RTL that is a second read-add-write loop, with about
       1,400 flops, three adders and a 256-bit forward select (about
       1,100 um2 that no budget held). The northwest pair's 20 um channel
       holds about 890 um2 at 0.66 and would have run at 0.85 to 1.0,
       where R28's worst region was at 0.46.
     - One loop. The four accumulator macros stand side by side along the
       north edge of the northwest part with 23 um channels, and the loop
       and the valid bits sit in the channels and the band under the row.
       The pose store and the factor buffer take the two ends of the south
       leg (trial A with the pose store east, trial B west).
     - The region budget in ``doc/plan.rst`` (3,021 um2 for the
       accumulator against 2,353 um2 in the channels and 1,445 um2 in the
       band). The cell count by module in R30 (``u_acc`` 17,261 cells, one
       loop). Density and overflow by region at global route for trials A
       and B in R31 (row channels at 0.45 and 0.39 in A) and the routed
       layout in R32 (146 edges over in the busiest row channel; 17 in
       R35).
   * - DR-28
     - high
     - The locked limits first took the 256x256 at 4.5 mW (the 64x256's
       2.5 mW scaled by area) with a power goal of 60 mW. No source gives
       that figure, since the kit's views charge both macros alike, and the
       goal lay above the 900 MHz part's 55 mW for the same slot. Estimates
       with it (56.4 to 58.0 mW) all fell between the two budgets.
     - Every macro is taken at the specification's 2.5 mW and the goal
       stays at 55 mW (estimate about 45 mW). The integration notes give
       the per-macro figure and the Liberty figures of both types, so that
       the top can rescale.
     - ``signoff/feu_kf256.limits.toml`` (``power.macro_mw`` 2.5 for both
       types, ``power_mw`` at most 55) and CI's lock check. R32's power
       check did not run, for want of the part's bench. The power goal of
       the clean-checkout sign-off closes the row: 46.0 mW at TT on the
       workload in R35 (47.2 mW in R33).
   * - DR-29
     - medium
     - With the pairs apart, the queue head's issue rule drives every
       macro's chip enable (since 2.1 also its clock-gate enable) and the
       slice-valid gates, whose groups span all four slices. R21 measured
       these at 165.8 and 156.6 ps at placement with the macros beside the
       queue, and a 200 um crossing adds about 100 ps. The 256x256 has its
       enable and clock pins 83.7 um up its west edge.
     - Removed with DR-27's single row. The row is turned (R180 and MX) so
       that those pins face the loop, and the floorplan check allows these
       orientations for the 256x256 alone, with the reason in the layout
       settings. The enables are read at placement.
     - ``make enable-paths`` on both trials in R31, worst setup slack with
       ideal clocks at SS: the accumulator's clock-gate enables +228.7 ps
       (B +169.0 ps), chip enables +247.8 ps and valid gates +245.9 ps in
       trial A. The timing check of the clean-checkout sign-off closes the
       row: +32.8 ps of setup at SS in R35.
   * - DR-30
     - medium
     - The front end did not fit between the two macro groups. The 24 um
       strip between the factor buffer and the pose store holds about
       1,240 um2 at 0.66 against the front end's 2,581 um2, and the rest
       pushed the lanes' region to about 0.72, where R26's trial at 0.70
       had 17 edges over.
     - The front end takes the pose store's channel and the strip above it
       (about 37 x 92 um), and the region budget is made before the macros
       are fixed.
     - The region budget in ``doc/plan.rst`` (2,563 um2 for the front end
       against 2,663 um2 of room). In R31 the unguided trials put 1,940
       and 1,489 um2 of the front end into the lanes, so the front end is
       guided to its region. Guided, its strip ran at 0.52 and its channel
       at 0.34, with no edge over. The
       lanes' region stays over R24's 4 edges (30 in R31, 37 in R32, 10
       in R35) and is open.
   * - DR-31
     - low
     - Two parts on main would take CI to about 30 to 40 minutes, where
       CI of the compact part alone took about 26 (R29), and the plan did
       not say what CI runs for each part. The equivalence run against
       3.0's netlist was taken to pair registers by name, so any change for
       the derivative that is not switched by the keyframe count breaks
       it.
     - CI runs the whole set for ``feu_kf256``, and lock, design, bench
       and the equivalence run for ``feu_compact``. The compact part's
       coverage, mutants and layout run at the release. Everything the
       derivative adds is switched by the keyframe count.
     - ``make ci`` (``ci-kf256``, ``ci-compact``). R30: at 64 keyframes
       synthesis gives 3.0's netlist byte for byte with the same 16,512
       register names, and ``make eq-release-3-0`` proves 3.0's netlist
       equal to the RTL. That check leaves registers free, so the names
       are compared on their own. CI with both parts ran in 25.8 minutes
       from a clean clone of 80659df. The clean-checkout sign-off R34
       closes the compact part's coverage, mutants and layout, with R28's
       DEF and GDS.

Release 4.1 plan
----------------

The plan's section on release 4.1 was read against R32 and R35 and the
kit's abstracts before the work began. The rows name the run records R37
(placer inputs and stability set), R38 (first routed layout), R39
(clean-checkout sign-off) and R40 (release run).

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-32
     - high
     - The suspects for the swing in overflow (guide or keep-out boxes
       computed from macro edges) do not move with the row: the guides in
       use and the channel keep-outs are fixed, and R32's pass E moved
       overflow over the whole die. A check of two floorplans could pass by
       luck (R35's four seams gave 476 to 2,267 tracks about a bar of 794)
       and names no cause if it fails.
     - The placer's inputs of two seams are compared first, and anything
       that differs beyond the two macros is named. If nothing does, the
       cause is the placer's sensitivity and the fix is margin by
       construction. The stability set has four cases, each held to the
       bars, with the spread recorded.
     - R37: between R35's seam and the abutted row only ``u_acc_2``'s
       place differs, by 14 nm, so the cause is the placer's sensitivity.
       The set misses the overflow bar in three of four cases (558 to
       4,552 tracks) after three attempts at margin, and stays pending
       with its cause, the factor buffer's crossing on M6.
   * - DR-33
     - high
     - A spare group sited in the front end's box cannot hold the control
       reach, because the groups are sited before the improvement pass,
       which carried the header registers 35 to 50 um west, at least 38 um
       from any group. R35's third attempt (improved before siting) still
       ended at 30.2 um.
     - The improvement pass runs before the siting, and afterwards only
       legalization runs, with a displacement no larger than the spare
       allowance (4 um); the detailed placement stage fails otherwise.
     - R37: the spare check after detailed placement passes in every case
       of every set, worst control register 17.1 to 20.0 um against 22 um,
       legalization at most 3.1 um. R39 closes it on the routed layout.
   * - DR-34
     - medium
     - The overflow bar mixed stages and metrics: R24's 794 tracks on 544
       edges is a first-pass figure, while R35's 476 on 422 and the
       attempts' 773 to 2,267 are after the stage's repairs. The hold
       repair in that stage put in 989 of pass F's 1,050 buffers, so
       changing it moves the figure the bar is read on.
     - The bar is read at the first global route before repairs, with the
       after-repair figure recorded. The hold change is switched by the
       256-keyframe part's settings, and the set ran after it landed.
     - R37's tables give both figures. The global route stage's hold
       repairs put in 8 to 214 buffers a case; R38 and R39 give the hold
       buffers by class beside R28 and R35.
   * - DR-35
     - medium
     - The compact part's byte identity was checked only at the release,
       though the floorplan check is an input of both parts' placement, and
       CI runs no placement of the compact part.
     - Every change is switched by a setting of the 256-keyframe part whose
       default reproduces the earlier code, the spacing rule lives in the
       check itself, and every landing that touches the flow or the
       placement scripts runs the compact part's placement against R28's
       placed DEF.
     - ``make compact-place-check`` (sha256 ``a32a13ed...``) in each such
       commit, and ``make PART=compact gds`` to R28's DEF and GDS at the
       release (R40).
   * - DR-36
     - low
     - A spacing rule built on M4's plain 0.024 um would pass gaps that the
       router flags: obstructions are not held to minimum spacing, so the
       33.25 um wide obstructions take the wide-metal entry of M4's spacing
       table, 0.072 um (M1 to M3: 0.018 um).
     - The threshold comes from the technology abstract with its width
       table. The failing cases are edited copies of a placed DEF.
     - ``make layout-check-negative``: gaps of 0.014 and 0.05 um fail, 0 and
       0.446 um pass. On R35's layout the rule finds the four faults that
       the router counted on the same floorplan.

# feu: pose-graph factor evaluation unit

`feu` evaluates pose-graph factors for the sparse solver of an XR headset SoC.
Keyframe poses and factor descriptors arrive on a 256-bit AXI4-Stream; for
each factor the block computes the SE(3) error, its Jacobians and the
information-weighted 12x12 Hessian block on three FP32 FMA lanes, sends the
off-diagonal block and the error to the solver on a 256-bit outbound stream,
and adds the diagonal blocks and gradients into per-pose accumulators in
SRAM. A 32-bit AXI4-Lite port gives status, counters and an interrupt. The
block is hardened flat on ASAP7 with the metal stack cut to M1-M7. Main
builds two parts from one RTL, at 900 MHz at the slow corner (SS, 0.63 V,
100 C) with clock gating. Release 4.1, `feu_kf256`, holds a window of 256
keyframes: its pose store and accumulator are six 256x256 SRAMs, the factor
buffer four 64x256, and it takes release 2.1's slot (311.04 x 207.36 um,
2.1's notch, pins and feed points), so a chip top laid out for 2.1 keeps
its floorplan, pin wiring and power feeds. It is release 4.0's part laid
out again with a legal accumulator row. Release 3.0, `feu_compact`, is
the 64-keyframe part on a die of 272.16 x 181.44 um with ten 64x256 SRAMs,
and it stays register for register as released. Release 2.1 gated the
clocks of the SRAMs and of the rarely loaded register banks, which brought
the block under the 55 mW power budget; release 2.0 ran at 900 MHz without
those gates, releases 1.0 to 1.2 at 800 MHz.

![Routed feu_kf256, release 4.1, run R38](doc/figures/feu_kf256_4_1_routed.png)

*Routed layout of release 4.1 (run R38, commit f5a3ac2; R39 rebuilt the same
DEF from a clean clone): the accumulator's four 256x256 SRAMs in a row along
the north edge, its middle pair abutted, the factor buffer's four 64x256 at
the west end of the south leg, the pose store's two 256x256 at its east end,
the lanes between them, the notch at the top right. Supply nets are not
drawn. Release 4.0's layout (R35) is in `doc/figures/feu_kf256_routed.png`.*

**Status: release 4.1 (`feu_kf256`) is signed off (runs R39 and R40), and
release 3.0 (`feu_compact`) stays signed off on this main (R34, R40).**
`make signoff` from a clean clone of commit 405fa52 (run R39) rebuilt the
layout and gave SIGNOFF PASS for `feu_kf256`, the die goal (64,497 um2
against 64,500), the power goal (46.0 mW at TT on the workload against
55 mW) and the throughput goal included, with every own check passing. The
router counts no fault in the routed layout, where R35's had four at the
accumulator row's seam. The release run on that layout (run R40) passed the
release bars with nothing open, and the hand-off views were built and
checked on it. Main's compact part still builds R28's DEF and GDS byte for
byte, and a clean clone of release 4.0's commit 1ad92f1 rebuilds R35's
(R40). The 4.1 figures below come from R39 (commit 405fa52), R38 on the same
layout and R40, the 3.0 figures from R28 (2e9ffd2), which R34 rebuilt. What
stays open is listed under Release 4.1 and Release 3.0.

The block is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply.

## Targets and measured results

The 4.1 column is from run R39, a `make signoff` from a clean clone of
commit 405fa52 (`feu_kf256`), with the layout's own figures from R38 on the
same DEF, and the 3.0 column from run R28, a clean
clone of 2e9ffd2 (`feu_compact`), whose DEF and GDS main rebuilt byte for
byte in R34, unless noted. Every figure that
includes the SRAMs rests on their typical-only view, so it is an estimate.

| Target | Specification | 4.1, `feu_kf256` (R39) | 3.0, `feu_compact` (R28) | Where |
|---|---|---|---|---|
| Throughput | factor_cycles x lanes <= 1280 | 426 x 3 = 1278, as 3.0 | 426 x 3 = 1278, 2.11 M factors a second at 1.111 ns | bench `test=workload`, sign-off goals |
| Outline | L, 1.5:1, notch 35% x 40% NE; die at most 50,000 um2 (compact part, 3.0) or 64,500 um2 (specification's part, 1.0 to 2.1, and `feu_kf256`, 4.0) | 2.1's slot: 311.04 x 207.36 um = 64,497 um2 (goal at most 64,500), notch 108.864 x 82.080 um; LEF outline, notch, pins and supply straps equal 2.1's (`make abstract-check-2-1`) | 3.0: 272.16 x 181.44 um = 49,381 um2, notch 95.04 x 73.44 um (34.9% x 40.5%); 1.0 to 2.1: 311.04 x 207.36 um = 64,497 um2, notch 108.864 x 82.080 um | sign-off goals, `make pin-check` |
| Utilization | compact part and `feu_kf256`: about 65% of the L core at the start, band 60 to 70%; specification's part: 50% at the start | 65.5% at the floorplan, 67.0% with the spares, 68.4% routed (band 60 to 70%) | 65.7% at the floorplan, 67.3% with the spares, 68.9% routed (2.1: 49.8, 51.2, 52.6%) | layout stages, `make final-layout-check` |
| Power | at most 55 mW at TT on the workload (limits); cells other than the SRAMs at most 20 mW (plan) | 46.0 mW (DR-28), of it 26.7 mW in the ten SRAMs, 25 mW of that the configured 2.5 mW each | 44.5 mW (2.1: 44.8 mW), 44.1 mW without the SRAMs' clock-pin power; other cells 17.8 mW; 45.7 mW at the full factor rate (R29) | sign-off goals, `make power-table` |
| Core clock, setup at SS | 1.111 ns, WNS >= 0 | +29.6 ps at sign-off (+12.6 ps in the flow); shift mode +4.50 ns | +40.4 ps at sign-off (+28.9 ps in the flow); shift mode +4.50 ns | R28 |
| Hold, every corner | WNS >= 0 | +7.1 ps at sign-off (FF, both modes) | +10.7 ps at sign-off (FF, both modes) | R28 |
| Lite clock | 2.222 ns, synchronous to core; lite tree mean within 10 ps of the core's at SS | lite mean 0.8 ps ahead of the core mean at SS, 14.1 ps at FF | lite mean 5.2 ps ahead of the core mean at SS, 8.6 ps at FF | `make layout-reports` |
| Core clock tree | every register within 30 ps of the mean at SS and at FF (plan, DR-26) | within 24.9 ps at SS (345.1 to 390.4 ps about 365.5 ps), 15.6 ps at FF | within 18.1 ps at SS (334.9 to 368.5 ps about 353.0 ps), 9.9 ps at FF | `scripts/clock_report.tcl` |
| SRAM clock lead | about 45 ps ahead of the register mean at SS (plan) | 40.9 to 54.0 ps | 46.5 to 72.4 ps (2.1: 18.8 to 99.9 ps) | `make layout-reports` |
| Clock gates | as 2.1 | 467 clock gates in the netlist | 419 gates: 10 on the SRAMs, 406 on banks of 12,719 registers, 3 pipeline gates | `make power-table` |
| Reset budgets | rst_n 0.25 ns, lite_rst_n 0.6 ns (limits); gates combinational, no delay cell on a gate's branch | gate paths +41.6 ps (rst_n) and +185.4 ps (lite_rst_n) of setup at SS, +7.0 ps of hold at FF, no delay cell | gate paths +69.5 ps (rst_n) and +192.6 ps (lite_rst_n) of setup at SS, +4.9 ps of hold at FF, no delay cell | `make reset-gate-check` |
| Cells | about 50,000 (plan), at most 100,000 (limits) | 79,258 routed, of them 1,058 spares and 1,861 hold buffers; 66,702 after synthesis, 4.0's netlist | 72,435 routed (no fill, decap or taps), of them 1,127 spares and 1,822 hold buffers; 61,660 after synthesis | R28 |
| Hold buffers | by class, inbound bits fixed at the cause (plan) | 1,861: 27 on scan links, 1,167 behind the input ports (738 shared), 24 into SRAM inputs, 643 between registers (4.0: 878; R28: 678) | 1,822 (2.1: 2,902): 49 on scan links, 1,053 behind the input ports (597 shared ahead of a bit's fan-out), 42 into SRAM inputs, 678 between registers; 3.7 on each inbound data bit's paths through the skid select (2.1: 6.7) | `make layout-reports`, `make port-hold` |
| Spare cells | 1 to 2% of the cell area; every register within 60 um of each kind, control registers within 25 um (plan) | 46 groups, 1.20% of the cell area; worst 55.9 um, control registers 20.0 um against 22 um; sited after the improvement pass, legalization only after | 49 groups, 1.40% of the routed cell area; worst 55.3 um, control registers 20.5 um; the base lattice's 7 sites held before global placement | `make spare-check` |
| Pins | each edge in release 1.2's order and layers, no pin on a notch side | 646 pins at release 1.2's places (place mode), no pin moved | 646 pins on 1.2's edges, layers and order; every place moved; 3.0's places in `flow/pin_places_3_0.csv` | `make pin-check` |
| Global route | no edge short of tracks; overflow no worse than R24's, lanes' region no worse (DR-24) | 892 tracks on 720 edges at the first route, 717 on 590 after the repairs, none short (R24: 794 on 544), missed; lanes' region 20 single-track edges (R24: 4), missed; stability set 558 to 4,552 tracks, missed (R37) | 208 tracks on 174 edges, none short (R24: 794 on 544); lanes' region 8 single-track edges (R24: 4), missed | `make region-reports`, R27 |
| Scan | 8 chains within 2%, placement order | 2,251 or 2,252 flops in each chain, one lockup latch; shift run passes | 2,064 flops in each chain, one lockup latch; shift run passes on the routed netlist | `make netlist-sims` |
| SLVT share | at most 35% of cells | 3.3% of the routed cells | 5.1% of the routed cells | `scripts/cell_report.tcl` |
| Layers | nothing above M7 | no shape on V7, M8 or above | no shape on V7, M8 or above in the GDS | `scripts/check_gds_layers.py` |
| Static IR drop | at most 3% per rail | 1.51% (10.6 mV) at 46.0 mW fed at 2.1's 49 M7 points | 1.32% (9.2 mV) on VSS, 1.16% on VDD, at 44.5 mW fed at the 38 M7 feed points (2.1: 1.07% at 49) | R28 |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | 99.9% lines, 99.4% branches | R28 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 (survivors 9, 94, 109 with their reasons in `signoff/pending`) | 29 of 30, 18 of 20 | R28 |
| Hand-off views | set built and checked (`make views`) | built and checked on R39's layout (R40): LEF with 2.1's outline, notch, pins and supply straps (`make abstract-check-2-1`), SDC and integration tables pass, every port arc of the six models within 1.06 ps of the netlist; 22 spoilt cases of the view checks and 2 of the abstract comparison fail as they must | built and checked: LEF of the new L, SDC and integration tables pass, every port arc of the six models within 2 ps or 0.5% of the netlist (largest 2.30 ps, 0.43%); 26 spoilt cases fail as they must | `make views`, R29 |

## Building and testing

Main builds two parts, and the make variable `PART` selects one. `PART=kf256`,
the default, is `feu_kf256`, the 256-keyframe part in release 2.1's slot: it
takes `design_kf256.json`, `signoff/feu_kf256.toml`,
`flow/layout_settings_kf256.tcl` and the build folder `build/kf256/`.
`PART=compact` is release 3.0's part, with `design.json`,
`signoff/feu_compact.toml`, `flow/layout_settings.tcl` and `build/`. Every
target works for either part, for example `make PART=compact gds` or `make
signoff`, which signs off `feu_kf256`. The layout scripts read the part's
settings file from `LAYOUT_SETTINGS` in the environment, which make sets.
The commands below are those of release 3.0's part unless noted.

The test command, which CI runs from a clean clone, is

    make ci

It runs the project's own tests (`scripts/run_tests.sh`: the model's checks
against a double-precision reference, the generated files, the unit benches
of both parts, the block bench of each part with its negative copies, the
tests of the DEF rule script, the power table, the spare check, the pin
check, the feed points and the abstract comparison). Then, for `feu_kf256`,
`signoff run signoff/feu_kf256.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement
with the floorplan and scan check (`make place`), equivalence of the placed
netlist with the RTL (`make eq`), `signoff run --early` on the placed DEF
and the CI checks of the flow. For `feu_compact` it runs the lock, design
and bench checks and `make eq-release-3-0`, which proves release 3.0's
synthesized netlist (rebuilt from commit 2e9ffd2) equal to main's RTL at 64
keyframes. `make place` alone rebuilds the technology set-up, synthesis and
every layout stage; a stage reruns only when the content of its inputs
changes. `build/` should be a link to a folder outside the checkout.

CI from a clean clone of 76f55f7 with an empty HOME ran for 22.1 minutes
on this machine and passed.

`make signoff` runs outside CI. It rebuilds the layout from the checkout to
GDS (`make gds`), runs the project's own checks (feed points, and for
`feu_kf256` their places against release 2.1's, the routed floorplan and
chains, the spare groups and their reach, the SLVT share, the GDS layers,
the reset-to-ready gates, the pins against release 1.2, in place mode for
`feu_kf256` and in order mode for `feu_compact`, the scan shift and
four-state reset runs on the routed netlist) and then the whole `signoff
run` of the part's configuration; it fails if any of them fails.
Only a SIGNOFF PASS from that run signs the block off. `make
layout-reports` then gives the clock report with the SRAM clock pins, the
hold buffers on scan links and on functional paths, and the three worst
setup and hold paths of each mode with their cause, and `make path-classes`
the placed setup endpoints by class. `make gate-duty` gives every clock
gate's share of enabled cycles on the workload run, `make power-table` the
sign-off's power by unit and kind with those shares, and `make port-hold`
the inbound ports' hold buffers and the hold slack they leave. `make
region-reports` gives each floorplan region's room, cells by unit and kind,
density, global-route overflow and wire length by driving unit, at
placement, global route and on the routed database. `make region-crossings
REGION=lanes` lists the nets on one region's overflowed edges at global
route by the units they join, and `make enable-paths` the placed setup
slack into the SRAMs' chip and clock-gate enables and the accumulator's
valid gates.
`signoff run signoff/feu_compact_full_rate.toml --only power` gives the power at
the full factor rate.
`make PART=kf256 stability-set` runs the 256-keyframe floorplan's stability
set (the accumulator row's east pair one and two grid steps further east and
the row one step east) to global route and reads each case against the
bars of `doc/plan.rst`; `scripts/compare_placer_inputs.py` compares the
global placer's inputs of two layouts. `make compact-place-check` places the
compact part and compares its placed DEF with R28's.

## Hand-off views

`make views`, after `make signoff`, builds the set that the chip top uses
into `build/kf256/views/` for `feu_kf256` (or `build/views/` with
`PART=compact`) from the final database. Nothing of it is committed.

| View | File in `build/views/` |
|---|---|
| GDS, merged with the kit's cells and checked for layers above M7 | `gds/feu.gds` |
| Abstract LEF, pins on the west and south edges, blockages on M1-M7 over the L only | `lef/feu.lef` |
| Liberty timing models of the func mode at SS, TT and FF, each written in a session of its own | `lib/feu_ss.lib`, `feu_tt.lib`, `feu_ff.lib` |
| Liberty timing models of the scan shift mode at SS, TT and FF, the same way | `lib/feu_shift_ss.lib`, `feu_shift_tt.lib`, `feu_shift_ff.lib` |
| Routed netlist without and with the physical cells | `netlist/feu.v`, `netlist/feu_physical.v` |
| SPEF at each corner | `spef/` |
| Standalone SDC of the func and shift modes, driving cells without a library | `sdc/feu_func.sdc`, `sdc/feu_shift.sdc` |
| Derived M1-M7 technology set-up, with the GDS layer report | `tech/` |
| Spare groups with centres, cells and area, and the spare check's output | `spares/feu_spares.csv` |

`make views` also checks the set: the LEF against the routed DEF, the SDC
for plain constraints that name no library, every port arc of each model
against the routed netlist's own timing in that mode and at that corner
(within 2 ps or 0.5%, with the scan ports' arcs required in shift), and the
integration tables against the DEF, the feed points and the sign-off
report. Each check is run on spoilt copies too and must fail there.

On release 2.0's layouts the model check missed: on R16's on 17 arcs at SS
by up to 7.2 ps, because three output buffers stood away from their pins,
and on R19's (views in R20) on one arc, the setup arc of `lite_rst_n` for a
falling input, 4.8 ps (SS) and 2.5 ps (TT) over the netlist. R18 traced that
arc to the layout tool's model writer, which took one AO32 arc on the
reset's path into the error-count copies 9.5 ps slower than the same tool's
timer. On R24's layout the views check failed again, now on the hold arc
of `rst_n` for a falling input (5.7 ps at SS, 3.7 at TT, 2.7 at FF) through
an AO33. The layout tool's report of that cell's arcs showed the cause:
its timer takes a gate's inputs that carry one signal as switching together
and corrects each conditional arc for that, by 1.2 to 17.8 ps for the
AO33's B1 arcs, and its model writer pairs the corrections with other arcs.
The view sessions now time such inputs one by one, as the sign-off's timer
does (`tools/views_timer.tcl`), and every port arc of the six models agrees
with the netlist within 0.9 ps (run R25).
On release 4.1's layout (views in R40) every check passes, with the
abstract equal to release 2.1's and every port arc of the six models within
1.06 ps of the netlist; the spoilt cases fail as they must.
On release 4.0's layout (views in R36) every check passes: the LEF, whose
outline, notch, 646 pins and supply straps equal release 2.1's abstract
rebuilt from c38f88e (`make abstract-check-2-1`), the SDC, the integration
tables `doc/integration_tables_kf256.rst`, and every port arc of the six
models within 1.14 ps of the netlist; the 22 spoilt cases of the view
checks and the 2 of the abstract comparison fail as they must.
On release 3.0's layout (views in R29) every check passes: the LEF of the
new L with nothing over the notch, the SDC, the integration tables, and
every port arc of the six models within 2 ps or 0.5% of the netlist, the
largest difference 2.30 ps (0.43%) on the clock-to-output arc of
`scan_out[0]` at SS; the 26 spoilt cases fail as they must.
`doc/integration.rst` tells the top how to use the set, and its sections
Release 4.1, 4.0, 3.0, 2.1 and 2.0 what changes from 4.0, 2.1, 2.1, 2.0 and
1.2.

Required tools: the `signoff` command, which is the project's sign-off; the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst` (with their versions and the step each runs); OpenROAD,
Verilator, KLayout, Yosys, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Releases

| Release | Part | Commit | Clock | Judged by | Rebuilt by |
|---|---|---|---|---|---|
| 4.1 | 256 keyframes (`feu_kf256`), in 2.1's slot, 311.04 x 207.36 um | main, layout of 405fa52 | 900 MHz, clock gating | R39, R40 (`signoff run signoff/feu_kf256.toml --release`) | `make signoff` (or `make gds`) on main |
| 4.0 | 256 keyframes (`feu_kf256`), in 2.1's slot | 1ad92f1 (layout of 58ecda0) | 900 MHz, clock gating | R35, R36 | `make gds` in a clone of 1ad92f1 (R40: DEF and GDS equal R35's) |
| 3.0 | compact (`feu_compact`), 272.16 x 181.44 um | 2e9ffd2 | 900 MHz, clock gating | R28, R29 (`signoff run signoff/feu_compact.toml --release`); on main R34 | `make gds` in a clone of 2e9ffd2 (R30: DEF and GDS equal R28's), or `make PART=compact signoff` on main (R34: the same DEF and GDS) |
| 2.1 | specification's, 311.04 x 207.36 um | c38f88e (layout of 3f72a89) | 900 MHz, clock gating | R24, R25 (`signoff run signoff/feu_900.toml --release`) | `make gds` in a clone of c38f88e (R26: DEF and GDS equal R24's) |
| 2.0 (one model arc open) | specification's | 2eb2389 | 900 MHz | R19, R20 | `make gds` in a clone of 2eb2389 (R21: DEF and GDS equal R19's) |
| 1.2 | specification's | 963bf3c | 800 MHz | R13, `signoff run signoff/feu_eco.toml --release` | `make eco-layout` in a clone of 963bf3c |
| 1.1 | specification's | f5066f2 | 800 MHz | R11 | `make gds` in a clone of f5066f2 |
| 1.0 | specification's | 05220dc | 800 MHz | R09 | `make gds` in a clone of 05220dc |

Releases 1.0 to 1.2 hold 1.1's bench and the 800 MHz limits, 2.0 the
900 MHz limits without the power goal, and 2.1 the specification's outline
with 64 keyframes, which main no longer builds; their sign-off records
stand. Main builds two parts from one RTL: `feu_kf256` (4.1, the default)
and `feu_compact` (3.0), which stays register for register release 3.0's.

## Release 4.1

Release 4.1 is release 4.0's part, `feu_kf256`, laid out again with the same
RTL, netlist (4.0's byte for byte), locked limits, die, notch, pins and feed
points. What changed, each behind a setting of this part only
(`flow/layout_settings_kf256.tcl`), so that the compact part places exactly
as before (`make compact-place-check` against R28's placed DEF):

- The seam. The accumulator's middle pair abuts (`row_pairs_abut`): the
  pinless edges of `u_acc_1` and `u_acc_2` touch and their obstructions make
  one shape, where 4.0 had them 14 nm apart and the router counted four
  spacing faults. The floorplan check now holds every pair of macros to
  touching or to the spacing that the technology abstract gives for their
  obstructions (0.072 um on M4), with edited-DEF cases at 0.014, 0.05, 0 and
  0.446 um (`make layout-check-negative`). A memory that does not allow
  abutment needs the gap of one grid step (`row_pair_gap`); the choice and
  what it assumes are in `doc/plan.rst` and `doc/integration.rst`.
- Spares by construction. The improvement pass runs before the spare
  groups are sited, and afterwards only legalization runs, at most 4 um a
  cell, so the control reach holds whatever the placement (20.0 um against
  22 um routed; R35: 24.1 against 25).
- Hold. The hold repairs at global route time on the placement's estimate,
  which the trees were balanced on: 643 hold buffers between registers
  against 4.0's 878, 1,861 in all against 1,996.
- Stability. `make PART=kf256 stability-set` runs the chosen floorplan with
  the row's east pair one and two grid steps further east and the row one
  step east, to global route, against the bars of `doc/plan.rst`.

The records are R37 (placer inputs and stability set), R38 (first routed
layout), R39 (clean-checkout sign-off) and R40 (release run, views, and the
rebuilds of 3.0 and 4.0); `doc/design_review.rst` has rows DR-32 to DR-36.

What stays open for 4.1, in `signoff/pending` as the project's own rows:

- The stability bar on overflow. The global placer's inputs of the two
  seams differ only in one macro's place, yet its result swings: the
  stability set gives 558 to 4,552 tracks at the first global route against
  R24's 794, and three of its four cases miss (R37). The cause is the
  operand register file's 674 nets to the factor buffer, which cross the
  buffer's east column where M6 is the only horizontal layer, near capacity
  in every placement. Three attempts at margin made it worse; a floorplan
  that moves the crossing was not tried. The chosen layout's first global
  route is 892 tracks on 720 edges.
- The lanes' region: 20 single-track edges at global route against R24's 4
  and R35's 10.
- As in 4.0: the mutant survivors 9, 94 and 109 with their reasons, and
  the accumulator's drain wait arm. The drc check samples 135 of the die's
  672 windows a run, and the memories are black boxes in the GDS. No chip
  top has been built on the views, and the tester's patterns must be
  regenerated for the new chains.

Smaller margins than 4.0: hold at FF +7.1 ps (4.0: +10.4 ps) and setup at SS
+29.6 ps (4.0: +32.8 ps).

## Release 4.0

Release 4.0 is a derivative part, `feu_kf256`: release 3.0's evaluator with
256 keyframes in place of 64, on release 2.1's outline. The define
`FEU_KF256` in `design_kf256.json` selects it, and everything the part adds
is switched by the keyframe count, so the 64-keyframe RTL stays register
for register release 3.0's. That is proven: `make eq-release-3-0` rebuilds
3.0's synthesized netlist from commit 2e9ffd2 and checks it equal to main's
RTL at 64 keyframes (R30, and in CI). What changed:

- Function. Pose IDs have 8 bits, so the factor header holds the poses at
  [7:0] and [15:8] and a 12-bit tag at [27:16]; a drain gives 256 records
  (1,024 beats); CAPABILITY[15:8] reads 0 (the keyframe count mod 256,
  64 on the compact part); the version stays 0x02 (`doc/interface.rst`,
  Parts). The model and the vectors take the keyframe count, and the part
  has a bench of its own, `tests/cases/feu_kf256_tb.sv`.
- RTL. The pose store and the accumulator use fakeram7_256x256, with its
  wrapper and a simulation model in `tests/models/`. The loaded bits (256)
  and slice-valid bits (1,024) stay in flops, and the accumulator keeps one
  five-cycle loop (DR-27). Three register stages exist only in this part:
  the pose store's write stage, the loaded check and the drain's record
  stage, with the ordering argument and two assertions for the write stage
  (`doc/plan.rst`, Release 4.0).
- Floorplan. The accumulator's four macros stand in a row along the north
  edge, turned so that their enable and clock pins face the loop (DR-27,
  DR-29); the factor buffer keeps 2.1's place at the west end of the south
  leg and the pose store takes the east end (trial A of R31, judged at
  global route against trial B). A region budget by unit came first
  (DR-30). Every pin stands at its release 1.2 place, held in place mode
  by `make pin-check`, and the M7 feed points at 2.1's 49 places, held by
  `make feed-places-check`.
- Layout. The operand register file and the pose store's write stage are
  guided into the lanes' box, which keeps the factor buffer's channel at
  its keep-out; spare groups may stand in the pose store's channel, whose
  84 um macros left registers out of reach; the SRAM clock buffers tap the
  tree beside its drivers, which keeps the core tree within 20 ps of its
  mean; the routing ECO trims the lite tree and the SRAM clocks on the
  extracted wires (R32, R35).
- Sign-off. `signoff/feu_kf256.toml` carries every entry of
  `feu_compact.toml`, the 256x256 macro and 2.1's feed points, and
  includes the locked limits `signoff/feu_kf256.limits.toml` (die at most
  64,500 um2, power at most 55 mW, DR-28). CI runs the whole function set
  for `feu_kf256` and the flow through placement, and for `feu_compact` the
  lock, design and bench checks with the equivalence to 3.0 (DR-31).

`doc/plan.rst` (Release 4.0) gives the design, the region budget and the
floorplan, `doc/integration.rst` (Release 4.0) what stays and what changes
for the chip top and for software, and `doc/design_review.rst` rows DR-27 to
DR-31. The records are R30 (trial synthesis), R31 (floorplan trials), R32
(first routed, passes A to F), R33 (first clean-checkout sign-off, own
checks failed), R34 (the compact part on this main), R35 (clean-checkout
sign-off) and R36 (release run).

What stayed open for 4.0: the three mutant survivors (9, 94, 109) with
their reasons, as in 3.0; the accumulator's drain wait arm
(`runs/r06_tests.rst`); the four spacing faults that the router counted
between the obstructions of `u_acc_1` and `u_acc_2`, which stood back to
back 14 nm apart, fixed in 4.1; and the lanes' region of the global route,
10 single-track edges over the adjusted capacity against R24's 4. The spare
control reach had 0.9 um of margin (24.1 um against 25 um), which 4.1 builds
in by construction.

## Release 3.0

Release 3.0 is release 2.1 on a compact outline, the cost-down derivative of
the block; its function, registers (CAPABILITY version 0x02), clocks, port
and reset budgets, clock gates, scan plan and spare plan are 2.1's. What
changed:

- The outline: the locked limits `signoff/feu_compact.limits.toml` are the
  900 MHz part's with the die at most 50,000 um2, and
  `signoff/feu_compact.toml` carries every entry of `feu_900.toml` with the
  feed points of the new grid. The die is 272.16 x 181.44 um (49,381 um2)
  with a notch of 95.04 x 73.44 um. The specification's 50% starting
  utilization stays the rule of the specification's part (releases 1.0 to
  2.1); the compact part starts at 65.7% of the L core, and the floorplan's
  band is 60 to 70% (design review DR-22).
- The floorplan keeps 2.1's arrangement of macros and channels. A region
  budget from 2.1's area by unit plans about 3,400 um2 of the south leg's
  logic (the operand register file and the accumulator's input side) into
  the empty northwest part east of the pose store, directly above the lanes
  (DR-23). Four trials were judged at global route in the records' terms
  (R26, DR-24); the placement density is 0.66.
- Every pin moved; each edge keeps release 1.2's order and layers, which
  `make pin-check` holds, and no pin stands on a notch side. The 3.0 pin
  table `flow/pin_places_3_0.csv` is the reference for later releases.
- The spare groups on the base lattice get their sites held by placement
  blockages before global placement and go in after the scan stitch (DR-25).
- Each inbound bit whose registers all miss hold gets a shared delay
  behind its port buffer before the hold repair mends each register.
- The SRAM clock hookup keeps the tree level nearest the 45 ps lead aim,
  after one SRAM came out 155 ps ahead on the compact tree.

`doc/plan.rst` (Release 3.0) gives the outline, the region budget, the
floorplan trials and the flow changes, `doc/integration.rst` (Release 3.0)
what the top must redo with the new outline, notch, pins and feed points in
absolute numbers, and `doc/design_review.rst` the rows DR-22 to DR-26. What
stays open is listed in `signoff/pending` as the project's own rows, as in
2.1: three mutant survivors (8, 93, 108) with their reasons, and the
accumulator's drain wait arm, which no test at the ports can reach
(`runs/r06_tests.rst`). Open besides, and not on that list because the
sign-off does not judge it: the lanes' region of the routed layout's global
route has 8 single-track edges over the adjusted capacity against R24's 4
(the taken floorplan trial had 4). The drc check samples 107 of the die's
532 windows a run, no chip top has been built on the views, and the
tester's patterns must be regenerated for all eight chains.

Every later commit rebuilds R28's layout byte for byte (`make PART=compact gds`: routed
DEF sha256 `6eff7e7b9989cc98d9b619ee2b3ebe6be5e96262861540fa5ccd958f59757033`,
GDS `0eef93c6fdfc855a7de309d5ab9b1a4c68d52063f9fc11ffdd78889ccb275593`)
until the flow or RTL changes; the local CI of 26d1136 gave the same DEF
(R29), and `make PART=compact signoff` from a clean clone of cc4b08d, the
main that builds both parts, gave the same DEF and GDS (R34).

## Release 2.1

Release 2.1 is release 2.0 with clock gating for power; its function,
registers (CAPABILITY version 0x02), clocks, outline, pins, macros, grid and
feed points are 2.0's. What changed:

- The locked limits `signoff/feu_900.limits.toml` end with a goal of at most
  55 mW at TT on the sign-off workload. R24 measured 44.8 mW (2.0: 73.6 mW):
  the SRAMs' clock-pin power fell from 24.2 to 0.3 mW, the registers' from
  10.7 to 6.8 mW and the clock network's from 5.4 to 4.4 mW. Part of the
  SRAM saving is the view's, which charges every clock edge
  (`doc/integration.rst`).
- Each SRAM is clocked through a clock gate enabled by the chip enable that
  it samples, with its test enable on `scan_en` (design review DR-20). The
  gate stands beside the macro's clock buffer, which keeps the SRAMs 18.8 to
  99.9 ps ahead of the register mean at SS.
- 406 gates of at most 32 registers stop the banks whose enable is active in
  less than half of the workload's cycles; the accumulator's loop stages, its
  adders and the SFU's stage load only with valid data. Every gated bank
  with a reset value opens at its domain's reset (DR-19). `make gate-duty`
  measures each gate's enabled cycles on the workload, and `make
  power-table` gives the power by unit and kind from the sign-off's
  per-instance power.
- The layout: the tree stage sizes late gates and lets late leaves climb,
  the constraints are read again on each stage's parasitics, the routing
  ECO takes back the inbound ports' hold buffers that overshoot (364 of
  1,483), and the global route stage repairs shift-mode hold and keeps the
  reset-to-ready nets out of the setup repair as well (R23, R24).
- The sessions that write and check the timing views take a gate's inputs
  that carry one signal one by one, as the sign-off's timer does; with the
  layout tool's default its model writer overstated one reset arc (R25).

`doc/plan.rst` (Release 2.1) gives the method and lists the banks left
ungated with their reasons, `doc/integration.rst` (Release 2.1) what the top
sees change, and `doc/design_review.rst` the rows DR-19 to DR-21. What stays
open is listed in `signoff/pending` as the project's own rows: three mutant
survivors (8, 93, 108) with their reasons, and the accumulator's drain wait
arm, which no test at the ports can reach (`runs/r06_tests.rst`). The drc
check samples 135 of the die's 672 windows a run, no chip top has been built
on the views, and the tester's patterns must be regenerated for all eight
chains.

Release 2.1 is rebuilt from commit c38f88e, the last commit of 2.1: a
clean clone with an empty build folder gave, with `make gds`, R24's routed
DEF (sha256 `ebd9fb4c50134922e910045039e485b3b8764ca4f62ddc669110bca02cd21ad2`)
and GDS (`cd6f36f955205d14e0e0266dda44f79181808f2aad7154b043a182917a15f10a`)
in run R26.

## Release 2.0

Release 2.0 is the 900 MHz speed grade of release 1.2's function. What
changed from 1.2:

- The clocks: core_clk 1.111 ns and lite_clk 2.222 ns in func mode (locked
  limits `signoff/feu_900.limits.toml`, configuration
  `signoff/feu_900.toml`, `design.json`), and the reset budgets rst_n
  0.25 ns and lite_rst_n 0.6 ns. The bench runs at the new periods.
- 1.2's change is folded into `rtl/feu_csr.sv`, the benches and
  `doc/interface.rst`; the block bench is 1.2's with the `buffer_full` run.
- The operand register file's selects read zero past the end of a row, so a
  later change's synthesis differs from its base only in the cones that
  change (R14).
- A new layout on the same outline, pins, macros and grid: synthesis and
  placement at 1.111 ns came within 5% of the period with the RTL
  otherwise unchanged, so the FMA keeps five stages (R14, design review
  DR-17). The lite tree is balanced to the core tree at SS, the scan enable
  tree is repaired on the routes, and the spares are placed anew.
- Every data port's buffer stands at its pin with its port net held, and
  the hold repairs stay off the nets between a reset and the ready outputs
  it gates (R18). The tree stage takes the buffer after the clock gate out
  of late gated banks and resizes late leaf buffers, which keeps every
  register within 30 ps of the core mean (R19).
- New own checks: the reset-to-ready gates (`make reset-gate-check`) and the
  pin places against 1.2 (`make pin-check`), each with a negative run.

`doc/plan.rst` (Release 2.0) gives the method, `doc/integration.rst`
(Release 2.0) what the top sees change, and `doc/design_review.rst` the rows
DR-16 to DR-18. What stayed open in 2.0 was listed in `signoff/pending` as the
project's own rows, as in 1.x: five mutant survivors (7, 93, 97, 106, 110)
and the accumulator's drain wait arm, which no test at the ports can reach
(`runs/r06_tests.rst`). Open besides, and not on that list because the
sign-off does not judge it: the setup arc of `lite_rst_n` in the SS and TT
hand-off models, 4.8 and 2.5 ps over the netlist (section Hand-off views),
after three attempts: R16's layout, the trial after R17 with the port
buffers held, and the layout of R18 and R19, where its cause was traced. The views have
not been used in a chip top.

Release 2.0 is rebuilt from its commit 2eb2389: a clean clone with an empty
build folder gave, with `make gds`, R19's routed DEF (sha256
`82c6cba5b9d44c05b6ca5668ed8ab463555ca74d2434276abf763b36a68cd605`) and GDS
(`4063c2b15e97681785550ae4f610137deda8d9593def1a7dc371bed5125d4ddb`) in run
R21. R16's layout, which R17 judged, came from commit b7bd99d (DEF
`6505c5d0...`, GDS `0bfc47b0...`).

## Release 1.2

Release 1.2 is commit 963bf3c, judged by run R13
(`signoff run signoff/feu_eco.toml --release`, SIGNOFF PASS, 30 checks
passed, record 17 of 17) on the layout that run R12 built from commit
6615677. It is a metal-only change on the 1.1 layout made with 22 of its
spares: IRQ_STATUS bit 3, "factor buffer full", with its enable in
IRQ_ENABLE bit 3, and CAPABILITY version 0x02; only V1, M2, V2, M3, V3 and
M4 change. Its patches, configuration and ECO stages stand in that commit
(`eco/`, `flow/eco*`), and `doc/plan.rst` and `doc/integration.rst` there
describe them.

A clone of 963bf3c rebuilds it with `make eco-layout`: make rebuilds the 1.1
database, fails unless its DEF and GDS equal release 1.1's
(`eco/base.sha256`), and applies the change. Rebuilt so in a clean clone
(run R14, 192 s), the base gate passed and the change's files were those of
R12:

| File | sha256 |
|---|---|
| `build/eco/pnr/final.def` | `88cfa636cf36643d8772a0935f968df80a70a5c7ff7aeb72b35ae6f5a7e2722b` |
| `build/eco/gds/feu.gds` | `436b2f8e595897ec362251a0c1a890cd0d295c1cdf15cd16bfeb2baa2bad3a5b` |

What stayed open in 1.2: the five mutant survivors and the accumulator's
drain wait arm of 1.1, 15 CSR registers beyond 25 um of an unused OR2 (2.0
places the spares anew and meets the reach again), the tester's patterns
for chain 0, and no chip top built on the views.

## Release 1.1

Release 1.1 is commit f5066f2, judged by run R11
(`signoff run signoff/feu.toml --release`, SIGNOFF PASS, 29 checks
passed) on the layout that run R10 built from commit 5db1c29, with the hand-off
views built and checked on that layout (`make views`, every check passing).
The RTL, constraints and outline are those of 1.0.

What changed from 1.0:

- Spare cells: 61 groups of 23 cells (four flops, gates for next-state,
  compare and select logic, inverters, a buffer and two ties) in the base
  layers, on lattices over the L and denser over the control logic, placed
  after the scan stitch, fixed and kept from every repair, with the spare
  flops tied off and in no chain (`doc/plan.rst`, Spare cells). The spare
  check holds every register within 60 um of each kind and every control
  register within 25 um, and is seen to fail once a group is taken away.
- Shift-mode timing models at SS, TT and FF, checked against the routed
  netlist in shift mode with the scan ports' arcs required.
- The standalone SDC names no library in its driving cells, and its check
  fails on a file that does.
- The integration notes split the SRAMs' power into Liberty's part and the
  configured addition, describe the spares and give the shift-mode timing
  that the top must check.

The spares cost 211.7 um2 (1.73% of the cell area). With the new placement
the clock tree's power rose by 0.5 mW and its extracted latency and the
lite tree's offset from the core tree grew. Setup slack rose from +43.0 to
+52.8 ps and hold fell from +9.1 to +8.6 ps, with 96 more hold buffers
(1,768).

What stays open is listed in `signoff/pending` as the project's own rows,
as in 1.0: five mutant survivors (7, 93, 97, 106, 110) and the
accumulator's drain wait arm, which no test at the ports can reach, for the
reasons in `runs/r06_tests.rst`. The views have not been used in a chip
top. A checkout of f5066f2 rebuilds the 1.1 database byte for byte with
`make gds`, and a checkout of 963bf3c checks it against the release's DEF
and GDS checksums (`make eco-base`).

## Release 1.0

Release 1.0 is commit 05220dc, judged by run R09
(`signoff run signoff/feu.toml --release`, SIGNOFF PASS, 29 checks passed)
on the layout that run R08 built from commit 854e979. The layout scripts,
constraints and RTL are the same in both commits, and a rebuild gives the
same DEF and GDS byte for byte. A checkout of 05220dc still builds release
1.0; the commits after it add the spares of release 1.1.

What was closed in 1.0: every check of the sign-off, every target of its
table (in the README of 05220dc), the outline goal, the core tree's skew budget, the SRAM clock lead on
the routed design, and the clock trunks' rule. What stays open is listed in
`signoff/pending` as the project's own rows: five mutant survivors (7, 93,
97, 106, 110) and the accumulator's drain wait arm, which no test at the
ports can reach, for the reasons in `runs/r06_tests.rst`. The views have not
been used in a chip top yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, packets, registers), `integration.rst`, `design_review.rst`, `model.rst`, generated program and schedule listings, figures |
| `rtl/` | SystemVerilog, one module per file; four files are generated by `model/` and say so |
| `model/` | bit-exact reference model and the generators of the ROMs and test vectors |
| `tests/cases/` | block testbench, unit benches, generated vectors, tests of the project's scripts |
| `tests/models/` | simulation models of the fakeram7_64x256 and fakeram7_256x256 macros |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | technology set-up, layout and view scripts, the layout settings of each part, `flow.mk`, `reports.mk`, `views.mk`, `pins.mk`, the pin tables of releases 1.2 and 3.0 and the feed points of release 2.1 |
| `tools/` | the tool-specific make include, synthesis script and equivalence job |
| `scripts/` | stamps, reports and checks of the project's own |
| `signoff/` | sign-off configurations, locked limits of both speed grades, of the compact part and of the 256-keyframe part, pending list |
| `runs/` | table and records of the runs |

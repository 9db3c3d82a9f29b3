# feu: pose-graph factor evaluation unit

`feu` evaluates pose-graph factors for the sparse solver of an XR headset SoC.
Keyframe poses and factor descriptors arrive on a 256-bit AXI4-Stream; for
each factor the block computes the SE(3) error, its Jacobians and the
information-weighted 12x12 Hessian block on three FP32 FMA lanes, sends the
off-diagonal block and the error to the solver on a 256-bit outbound stream,
and adds the diagonal blocks and gradients into per-pose accumulators in
SRAM. A 32-bit AXI4-Lite port gives status, counters and an interrupt. The
block is hardened flat on ASAP7 with the metal stack cut to M1-M7, for
800 MHz at the slow corner (SS, 0.63 V, 100 C), with ten 64x256 SRAMs.

![Routed feu, run R08](doc/figures/feu_routed.png)

*Routed layout of run R08 (commit 854e979, three lanes): pose store at the
top left, factor buffer at the bottom left, accumulator at the right of the
south leg, the notch at the top right; supply nets are not drawn.*

**Status: signed off and released as 1.0.** `make signoff` from a clean
clone of commit 854e979 (run R08) ended in SIGNOFF PASS with every own check
passing, and the release run on the same layout (run R09, commit 05220dc)
passed the release bars with nothing open: setup slack +43.0 ps in func
mode, hold slack +9.1 ps in both modes, over the slow, typical and fast
corners, static
drop 1.80%, 0 router violations, no DRC marker judged in four draws of
windows. The records are `runs/r08_closure.rst` and `runs/r09_release.rst`.
RTL freeze is declared at commit 496c8ce (the RTL last changed in e8335ca):
later RTL changes need a reason from a report, a review or a failing test,
named in the commit message.

The block is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply.

## Targets and measured results

Figures are from run R08, a `make signoff` from a clean clone of commit
854e979, unless noted. Every figure that includes the SRAMs rests on their
typical-only view, so it is an estimate.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | factor_cycles x lanes <= 1280 | 426 x 3 = 1278 | bench `test=workload`, sign-off goals |
| Core clock, setup at SS | 1.25 ns, WNS >= 0 | +43.0 ps at sign-off (+35.0 ps in the flow); shift mode +4.62 ns | R08 |
| Hold, every corner | WNS >= 0 | +9.1 ps at sign-off (FF, both modes) | R08 |
| Lite clock | 2.5 ns, synchronous to core | lite tree mean 16.2 ps (SS) and 6.5 ps (FF) after the core tree's | `scripts/clock_report.tcl`, R08 |
| Core clock tree | every register within 30 ps of the mean (plan) | within 22.8 ps at SS, 13.8 ps at FF; sign-off skew 47.5 ps | R08 |
| Cells | about 50,000 (plan), at most 150,000 (limits) | 61,824 after synthesis, 71,362 routed (no fill, decap or taps), 1,672 of them hold buffers | R08 |
| Outline | L, 1.5:1, notch 35% x 40% NE; die at most 64,500 um2 | 311.04 x 207.36 um = 64,497 um2, notch 108.864 x 82.080 um | sign-off goals, `scripts/check_floorplan.py` |
| Utilization | 50% of the L core at the start | 49.9% at the floorplan | floorplan stage |
| Pins | inbound and AXI4-Lite west, outbound south, none on the notch | met | `scripts/check_floorplan.py` |
| Scan | 8 chains within 2%, placement order | 2,063-2,064 flops, 0.05% apart, ordered by leaf clock net after the tree; shift run passes on the routed netlist | `make netlist-sims` |
| SLVT share | at most 35% of cells | 3.7% of the routed cells | `scripts/cell_report.tcl` |
| Layers | nothing above M7 | no shape on V7, M8 or above in the GDS | `scripts/check_gds_layers.py` |
| Static IR drop | at most 3% per rail | 1.80% at 67.7 mW, fed at the 49 M7 feed points | R08 |
| Coverage | 90% lines and branches | 100% lines, 99.9% branches | R08 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 | R08 |

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the project's own tests (`scripts/run_tests.sh`: the model's checks
against a double-precision reference, the generated files, the unit benches,
the twelve runs of the block bench with two checks bound inside the design,
and the tests of the DEF rule script), then `signoff run signoff/feu.toml --only lock,design,bench,coverage,mutants`, the
flow through detailed placement (`make place`), equivalence of the placed
netlist with the RTL (`make eq`), `signoff run --early` on the placed DEF,
the floorplan and scan check, and then the flow to the routed netlist and its
equivalence with the RTL, since the clock tree stage reorders the scan
chains. `make place` alone rebuilds the technology
set-up, synthesis and every layout stage; a stage reruns only when the
content of its inputs changes. `build/` should be a link to a folder outside
the checkout.

`make signoff` runs outside CI. It rebuilds the layout from the checkout to
GDS (`make gds`), runs the project's own checks (feed points, the routed
floorplan and chains, the SLVT share, the GDS layers, the scan shift and
four-state reset runs on the routed netlist) and then the whole
`signoff run signoff/feu.toml`; it fails if any of them fails. Only a
SIGNOFF PASS from that run signs the block off. `make layout-reports` then
gives the clock report with the SRAM clock pins, the hold buffers on scan
links and on functional paths, and the three worst setup and hold paths of
each mode with their cause.

## Hand-off views

`make views`, after `make signoff`, builds the set that the chip top uses
into `build/views/` from the final database. Nothing of it is committed.

| View | File in `build/views/` |
|---|---|
| GDS, merged with the kit's cells and checked for layers above M7 | `gds/feu.gds` |
| Abstract LEF, pins on the west and south edges, blockages on M1-M7 over the L only | `lef/feu.lef` |
| Liberty timing models at SS, TT and FF, each written in a session of its own | `lib/feu_ss.lib`, `feu_tt.lib`, `feu_ff.lib` |
| Routed netlist without and with the physical cells | `netlist/feu.v`, `netlist/feu_physical.v` |
| SPEF at each corner | `spef/` |
| Standalone SDC of the func and shift modes | `sdc/feu_func.sdc`, `sdc/feu_shift.sdc` |
| Derived M1-M7 technology set-up, with the GDS layer report | `tech/` |

`make views` also checks the set: the LEF against the routed DEF, the SDC
for plain constraints, and every port arc of each model against the routed
netlist's own timing at that corner (within 2 ps or 0.5%). Each check is run
on spoilt copies too and must fail there. `doc/integration.rst` tells the
top how to use the set: the notch, the pins, the feed points and the share
of the drop, the clocks and their insertion delays, scan and resets.

Required tools: the `signoff` command, which is the project's sign-off; the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst` (with their versions and the step each runs); OpenROAD,
Verilator, KLayout, Yosys, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Release 1.0

Release 1.0 is commit 05220dc, judged by run R09
(`signoff run signoff/feu.toml --release`, SIGNOFF PASS, 29 checks passed)
on the layout that run R08 built from commit 854e979. The layout scripts,
constraints and RTL are the same in both commits, and a rebuild gives the
same DEF and GDS byte for byte. Later commits change documents only.

What is closed: every check of the sign-off, every target in the table
above, the outline goal, the core tree's skew budget, the SRAM clock lead on
the routed design, and the clock trunks' rule. What stays open is listed in
`signoff/pending` as the project's own rows: five mutant survivors (7, 93,
97, 106, 110) and the accumulator's drain wait arm, which no test at the
ports can reach, for the reasons in `runs/r06_tests.rst`. The views have not
been used in a chip top yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, packets, registers), `integration.rst`, `design_review.rst`, `model.rst`, generated program and schedule listings |
| `rtl/` | SystemVerilog, one module per file; four files are generated by `model/` and say so |
| `model/` | bit-exact reference model and the generators of the ROMs and test vectors |
| `tests/cases/` | block testbench, unit benches, generated vectors |
| `tests/models/` | simulation model of the fakeram7_64x256 macro |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | technology set-up, layout and view scripts, `flow.mk`, `reports.mk`, `views.mk` |
| `tools/` | the tool-specific make include, synthesis script and equivalence job |
| `scripts/` | stamps, reports and checks of the project's own |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table and records of the runs |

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

![Routed feu, run R05](doc/figures/feu_routed.png)

*Routed layout of run R05 (commit b6d9dc5, three lanes): pose store at the
top left, factor buffer at the bottom left, accumulator at the right of the
south leg, the notch at the top right; supply nets are not drawn.*

**Status: signed off.** The whole sign-off run on the routed GDS (run R05,
layout of commit b6d9dc5) ended in SIGNOFF PASS, in both modes at the slow,
typical and fast corners: setup slack +42.8 ps, hold slack +9.3 ps, static
drop 1.80%, 0 router violations. The summary is in
`runs/r05_first_full_pass.rst`; the project's own open items are in
`signoff/pending`. RTL freeze is declared at commit 496c8ce (the RTL last
changed in e8335ca): later RTL changes need a reason from a report, a review
or a failing test, named in the commit message.

The block is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply.

## Targets and measured results

Figures are from run R05 (layout of commit b6d9dc5) unless noted. Every
figure that includes the SRAMs rests on their typical-only view, so it is an
estimate.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | factor_cycles x lanes <= 1280 | 426 x 3 = 1278 | bench `test=workload`, sign-off goals |
| Core clock, setup at SS | 1.25 ns, WNS >= 0 | +42.8 ps at sign-off (+33.0 ps in the flow) | R05 |
| Hold, every corner | WNS >= 0 | +9.3 ps at sign-off (FF) | R05 |
| Lite clock | 2.5 ns, synchronous to core | lite tree mean 23.8 ps (SS) and 12.7 ps (FF) after the core tree's | `scripts/clock_report.tcl`, R05 |
| Cells | about 50,000 (plan), at most 150,000 (limits) | 61,824 after synthesis, 78,477 routed (no fill, decap or taps) | R05 |
| Outline | L, 1.5:1, notch 35% x 40% NE | 311.0 x 207.4 um, notch 108.9 x 82.1 um | `scripts/check_floorplan.py` |
| Utilization | 50% of the L core at the start | 49.9% at the floorplan, 53.0% routed | `scripts/check_floorplan.py` |
| Pins | inbound and AXI4-Lite west, outbound south, none on the notch | met | `scripts/check_floorplan.py` |
| Scan | 8 chains within 2%, placement order | 2,063-2,064 flops, 0.05% apart; shift run passes on the routed netlist | `make netlist-sims` |
| SLVT share | at most 35% of cells | 1.9% of the routed cells | `scripts/cell_report.tcl` |
| Layers | nothing above M7 | no shape on V7, M8 or above in the GDS | `scripts/check_gds_layers.py` |
| Static IR drop | at most 3% per rail | 1.80% at 67.7 mW, fed at the 49 M7 feed points | R05 |
| Coverage | 90% lines and branches | 100% lines, 99.9% branches | R04 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 | R04 |

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the project's own tests (`scripts/run_tests.sh`: the model's checks
against a double-precision reference, the generated files, the unit benches),
then `signoff run signoff/feu.toml --only lock,design,bench,coverage,mutants`, the
flow through detailed placement (`make place`), equivalence of the placed
netlist with the RTL (`make eq`), `signoff run --early` on the placed DEF and
the floorplan and scan check. `make place` alone rebuilds the technology
set-up, synthesis and every layout stage; a stage reruns only when the
content of its inputs changes. `build/` should be a link to a folder outside
the checkout.

`make signoff` runs outside CI. It rebuilds the layout from the checkout to
GDS (`make gds`), runs the project's own checks (feed points, the routed
floorplan and chains, the SLVT share, the GDS layers, the scan shift and
four-state reset runs on the routed netlist) and then the whole
`signoff run signoff/feu.toml`; it fails if any of them fails. Only a
SIGNOFF PASS from that run signs the block off.

Required tools: the `signoff` command, which is the project's sign-off; the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst` (with their versions and the step each runs); OpenROAD,
Verilator, KLayout, Yosys, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, packets, registers), `integration.rst`, `design_review.rst`, `model.rst`, generated program and schedule listings |
| `rtl/` | SystemVerilog, one module per file; four files are generated by `model/` and say so |
| `model/` | bit-exact reference model and the generators of the ROMs and test vectors |
| `tests/cases/` | block testbench, unit benches, generated vectors |
| `tests/models/` | simulation model of the fakeram7_64x256 macro |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | technology set-up and layout scripts, `flow.mk` |
| `tools/` | the tool-specific make include, synthesis script and equivalence job |
| `scripts/` | stamps, reports and checks of the project's own |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table and records of the runs |

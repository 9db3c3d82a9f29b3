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

![Routed feu, release 1.2, run R12](doc/figures/feu_1_2_routed.png)

*Routed layout of release 1.2 (run R12, commit 6615677): pose store at the
top left, factor buffer at the bottom left, accumulator at the right of the
south leg, the notch at the top right; supply nets are not drawn. The base
layers are those of release 1.1.*

![The change of release 1.2, run R12](doc/figures/feu_1_2_region.png)

*The change of release 1.2 at the CSR block on the west edge (run R12): the
22 used spares (numbered, with their functions), the unused spares of the
same groups, the five 1.1 cells whose pins moved, and the wires added on M2
to M4.*

**Status: signed off and released as 1.2.** Release 1.2 adds IRQ_STATUS
bit 3, "factor buffer full", with its enable, and reads version 0x02, as a
metal-only change on the 1.1 layout made with 22 of its spare cells. The
cells, their places and the masks M5 to M7 and V4 to V6 are those of 1.1;
V1 to M4 change. `make signoff` from a clean clone of commit 6615677 (run
R12) rebuilt the 1.1 layout, found its DEF and GDS equal to release 1.1's,
signed it off again, made the change and signed that off too: SIGNOFF PASS
for both configurations, with every own check passing. The release run on
the same layout (run R13, commit 963bf3c) passed the release bars
with nothing open. The records are `runs/r12_eco.rst` and
`runs/r13_release.rst`. The RTL of release 1.1 stays in `rtl/` as
released; the change stands in `eco/` as patches that make applies to a
copy.

The block is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply.

## Targets and measured results

Figures are from run R12, a `make signoff` from a clean clone of commit
6615677, for release 1.2 (configuration `feu_eco`), unless noted. Every
figure that includes the SRAMs rests on their typical-only view, so it is an
estimate.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | factor_cycles x lanes <= 1280 | 426 x 3 = 1278 | patched bench `test=workload`, sign-off goals |
| Core clock, setup at SS | 1.25 ns, WNS >= 0 | +52.8 ps at sign-off (+37.8 ps in the flow); shift mode +4.58 ns | R12 |
| Hold, every corner | WNS >= 0 | +8.7 ps at sign-off (FF, both modes); +28.3 ps at the new registers | R12, `make eco-timing` |
| Lite clock | 2.5 ns, synchronous to core | lite tree mean 34.4 ps (SS) and 9.5 ps (FF) after the core tree's, 238 sinks | `scripts/clock_report.tcl`, R12 |
| Core clock tree | every register within 30 ps of the mean (plan) | within 26.3 ps at SS, 14.8 ps at FF; unchanged from 1.1 | R10, R12 |
| Cells | about 50,000 (plan), at most 150,000 (limits) | 72,814 routed (no fill, decap or taps), of them 1,403 spares (22 used) and 1,768 hold buffers | R12 |
| Metal-only change | no cell added, removed, resized or moved; M5 to M7 and V4 to V6 as in 1.1 | 0, 0, 0, 0; 6 masks changed (V1 to M4), 50 nets rerouted | `frozen`, `make mask-check`, R12 |
| Spare cells | 1 to 2% of the cell area; every register within 60 um of each kind, control registers within 25 um (plan) | 61 groups, 211.7 um2 (1.73%); with the 22 used taken out, worst 54.2 um, and 15 CSR registers 25.0 to 26.9 um from an unused OR2 | `make eco-spare-check`, R12 |
| Outline | L, 1.5:1, notch 35% x 40% NE; die at most 64,500 um2 | 311.04 x 207.36 um = 64,497 um2, notch 108.864 x 82.080 um, as in 1.0 | sign-off goals, `frozen` |
| Utilization | 50% of the L core at the start | 49.9% at the floorplan, 51.2% with the spares, 52.4% routed | layout stages of 1.1 |
| Pins | inbound and AXI4-Lite west, outbound south, none on the notch | met, unchanged | `frozen` (pins, pin order) |
| Scan | 8 chains within 2%, placement order | 2,063 to 2,067 flops (0.2% apart), the three new registers in chain 0's lite segment; shift run passes on the routed netlist | `make eco-checks` |
| SLVT share | at most 35% of cells | 2.9% of the routed cells | `scripts/cell_report.tcl` |
| Layers | nothing above M7 | no shape on V7, M8 or above in the GDS | `scripts/check_gds_layers.py` |
| Static IR drop | at most 3% per rail | 1.80% at 68.3 mW, fed at the 49 M7 feed points | R12 |
| Coverage | 90% lines and branches | 100% lines, 99.9% branches, on the patched RTL and bench | R12 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20, on the patched RTL and bench | R12 |

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the project's own tests (`scripts/run_tests.sh`: the model's checks
against a double-precision reference, the generated files, the unit benches,
the twelve runs of the block bench with two checks bound inside the design,
the tests of the DEF rule script, the power table and the spare check),
then `signoff run signoff/feu.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement (`make place`), equivalence of the
placed netlist with the RTL (`make eq`), `signoff run --early` on the placed
DEF, the floorplan and scan check, and then the flow to the routed netlist,
the spare check on it (`make spare-check`, and `make spare-check-negative`,
which must see it fail once a group is taken away) and the routed netlist's
equivalence with the RTL, since the clock tree stage reorders the scan
chains. Last it runs `make ci-eco` for release 1.2: the patched copy
(`make eco-src`), `signoff run signoff/feu_eco.toml --only
lock,design,bench`, every run of the patched block bench
(`make eco-bench-sim`) and `make eco-bench-negative`, where the new run
must fail on the 1.1 register file, then the change on the routed 1.1
layout (`make eco-layout`), the netlist of the change and its cones
against 1.1 and the patched synthesis (`make eco-netlist`), the cones of the
routed change (`make eco-cones`) and the spare check with the map
(`make eco-spare-check`). `make place` alone rebuilds the technology
set-up, synthesis and every layout stage; a stage reruns only when the
content of its inputs changes. `build/` should be a link to a folder outside
the checkout.

`make signoff` runs outside CI. It rebuilds the layout from the checkout to
GDS (`make gds`), runs the project's own checks (feed points, the routed
floorplan and chains, the spare groups and their reach, the SLVT share, the
GDS layers, the scan shift and four-state reset runs on the routed netlist) and then the whole
`signoff run signoff/feu.toml`; it fails if any of them fails. Only a
SIGNOFF PASS from that run signs the block off. It then makes release 1.2
on the same 1.1 database (`make eco`, in `build/eco/`), runs its own checks
(`make eco-checks`: the cones of the routed change against its netlist, that
netlist's equivalence with the patched RTL, the spare check with the map,
the masks between the 1.1 and 1.2 GDS, the slack at the new registers, and
the scan shift and four-state runs on the routed change) and the whole
`signoff run signoff/feu_eco.toml`. `make layout-reports` then gives, for
1.1, the clock report with the SRAM clock pins, the hold buffers on scan
links and on functional paths, and the three worst setup and hold paths of
each mode with their cause; `make eco-paths` gives those paths for 1.2.

## Hand-off views

`make views`, after `make signoff`, builds the set that the chip top uses
into `build/views/` from the final database. Nothing of it is committed.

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
report. Each check is run
on spoilt copies too and must fail there. `doc/integration.rst` tells the
top how to use the set: the notch, the pins, the feed points, the power by
part and the share of the drop, the clocks and their insertion delays, scan
in both modes, resets and the spare cells.

`make views` also builds the same set for release 1.2 into
`build/eco/views/` (`make eco-views` alone), from the whole
`signoff run signoff/feu_eco.toml` of `make signoff` in `build/signoff/feu_eco`. It takes
the change's database in `build/eco/pnr` and its GDS, and the floorplan and
feed points of the 1.1 layout, which the change leaves as they were. Its
spare table counts only the spares that the change left unused, and
`spares/feu_spares_remaining.csv` lists them one by one. Its integration
tables are checked against `doc/integration_tables_1_2.rst`.

Required tools: the `signoff` command, which is the project's sign-off; the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst` (with their versions and the step each runs); OpenROAD,
Verilator, KLayout, Yosys, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Release 1.2

Release 1.2 is commit 963bf3c, judged by run R13
(`signoff run signoff/feu_eco.toml --release`, SIGNOFF PASS, 30 checks
passed, record 17 of 17) on the layout that run R12 built from commit
6615677 and that R13 found unchanged, with the hand-off
views built from the change's database and checked (`make eco-views`).
It is rebuilt by `make eco` (or `make signoff`) from any later checkout:
make rebuilds the 1.1 database from the unchanged sources, fails unless its
DEF and GDS equal release 1.1's (`eco/base.sha256`), and applies the change.

The change, asked for after the base layers were fixed:

- IRQ_STATUS bit 3, "factor buffer full", set at the lite_clk edge that
  first sees the factor buffer full, W1C with `wstrb[0]`, and IRQ_ENABLE
  bit 3, which enables it into `irq`. CAPABILITY[31:24] reads 0x02.
- `eco/feu_csr.patch`, `eco/interface.patch` and `eco/bench.patch` hold
  the RTL, the interface document and the testbench (a new run
  `test=buffer_full`, and bit 3 checked in every run). `make eco-src`
  applies them to a copy in `build/eco/src`, which `eco/design.json` names.
- 22 spare cells carry the new logic (`eco/spare_map.csv`), and the inputs
  of five 1.1 cells move to a new net (`eco/moved_pins.csv`). The three new
  registers clock from a lite_clk leaf and are threaded into scan chain 0,
  whose output now reads inverted.
- Only V1, M2, V2, M3, V3 and M4 change; M1 keeps its geometry. No cell is
  added, removed, resized or moved (`frozen`, 0 of each).

`doc/plan.rst` (Release 1.2) gives the method and `doc/integration.rst`
(Release 1.2) what the top sees. What stays open: the five mutant survivors
and the accumulator's drain wait arm of 1.1, as the project's own rows in
`signoff/pending`; 15 CSR registers now lie beyond 25 um of an unused OR2;
the tester's patterns for chain 0 must be regenerated; the views have not
been used in a chip top.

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
top. Every later commit still rebuilds the 1.1 database byte for byte with
`make signoff` (or `make gds`), and `make eco-base` checks it against the
release's DEF and GDS checksums; a checkout of f5066f2 builds it as well.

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
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, packets, registers), `integration.rst`, `design_review.rst`, `model.rst`, generated program and schedule listings |
| `rtl/` | SystemVerilog, one module per file; four files are generated by `model/` and say so |
| `model/` | bit-exact reference model and the generators of the ROMs and test vectors |
| `tests/cases/` | block testbench, unit benches, generated vectors |
| `tests/models/` | simulation model of the fakeram7_64x256 macro |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | technology set-up, layout and view scripts, `flow.mk`, `reports.mk`, `views.mk`, and the release 1.2 change (`eco*.tcl`, `eco.mk`) |
| `eco/` | release 1.2: the patches, its design JSON, the spare map and moved pins, the base checksums, its make includes |
| `tools/` | the tool-specific make include, synthesis script and equivalence job |
| `scripts/` | stamps, reports and checks of the project's own |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table and records of the runs |

include = "signoff/feu.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/synth/feu.v"
def = "build/pnr/final.def"
gds = "build/gds/feu.gds"

[[mode]]
name = "func"
sdc = ["constraints/feu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

# Budgets the locked limits leave to the specification: the resets leave room
# for the AND gate into each ready output, irq is a lite-domain output, and
# the tester takes 20% of the shift period at every port.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "lite_rst_n"
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The scan ports carry nothing in func mode; the constraints give them a
# fifth of the period so that every port stays constrained.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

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

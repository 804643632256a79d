include = "signoff/garret_npd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/garret_npd/synth/garret_npd.v"
def = "build/garret_npd/final/garret_npd.def"
gds = "build/garret_npd/final/garret_npd.gds"

# functional mode, scan pins held by case analysis
[[mode]]
name = "func"
sdc = ["constraints/garret_npd_func.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/garret_npd_shift.sdc"]

# macros use the project's model, since the kit's ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after global placement"

include = ["signoff/garret_npd_hist256_1ghz.limits.toml", "signoff/garret_npd_common.toml"]
design = "hist256_1ghz/design.json"
patience = 3

[vars]
build = "build"

# the grade's own synthesis and layout, with spare cells designed in
[files]
synth = "$build/garret_npd_hist256_1ghz/synth/garret_npd.v"
def = "$build/garret_npd_hist256_1ghz/spares_final/garret_npd.def"
gds = "$build/garret_npd_hist256_1ghz/spares_final/garret_npd.gds"

# the history macro, with the project's model like the others
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# functional mode at 1 GHz, scan pins held by case analysis
[[mode]]
name = "func"
sdc = ["constraints/garret_npd_1ghz_func.sdc"]

# scan shift at 100 MHz on both clocks, the crossing and reset bounds at the
# grade's functional period
[[mode]]
name = "shift"
sdc = ["constraints/garret_npd_1ghz_shift.sdc"]

# the memory derivative's abstract, so that a chip can take the grade in its
# place
[frozen]
start = "$build/garret_npd_hist256/spares_final/garret_npd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is laid out anew from its own synthesis, on the memory derivative's outline with every pin copied from its final DEF"

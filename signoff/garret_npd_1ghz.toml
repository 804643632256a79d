include = ["signoff/garret_npd_1ghz.limits.toml", "signoff/garret_npd_common.toml"]
design = "speed_grade/design.json"
patience = 3

[vars]
build = "build"

# the grade's own synthesis and layout, with spare cells designed in
[files]
synth = "$build/garret_npd_1ghz/synth/garret_npd.v"
def = "$build/garret_npd_1ghz/spares_final/garret_npd.def"
gds = "$build/garret_npd_1ghz/spares_final/garret_npd.gds"

# functional mode at 1 GHz, scan pins held by case analysis
[[mode]]
name = "func"
sdc = ["constraints/garret_npd_1ghz_func.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/garret_npd_1ghz_shift.sdc"]

# release 1.2's abstract, so that a chip can take either grade in one place
[frozen]
start = "$build/garret_npd/eco_threshold_final/garret_npd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is laid out anew from its own synthesis, on release 1.2's outline with every pin copied from release 1.2's DEF"

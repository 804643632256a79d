include = ["signoff/garret_npd_low_power.limits.toml", "signoff/garret_npd_common.toml", "signoff/garret_npd_modes.toml"]
design = "low_power/design.json"
patience = 3

[vars]
build = "build"

# the level's own synthesis and layout, with spare cells designed in
[files]
synth = "$build/garret_npd_low_power/synth/garret_npd.v"
def = "$build/garret_npd_low_power/spares_final/garret_npd.def"
gds = "$build/garret_npd_low_power/spares_final/garret_npd.gds"

# release 1.2's abstract, so that a chip can take the level in its place
[frozen]
start = "$build/garret_npd/eco_threshold_final/garret_npd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the level is laid out anew from its own synthesis, on release 1.2's outline with every pin copied from release 1.2's DEF"

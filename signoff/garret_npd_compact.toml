include = ["signoff/garret_npd_compact.limits.toml", "signoff/garret_npd_common.toml", "signoff/garret_npd_modes.toml"]
design = "compact/design.json"
patience = 3

[vars]
build = "build"

# the derivative's own synthesis and layout, with spare cells designed in
[files]
synth = "$build/garret_npd_compact/synth/garret_npd.v"
def = "$build/garret_npd_compact/spares_final/garret_npd.def"
gds = "$build/garret_npd_compact/spares_final/garret_npd.gds"

# release 1.4's level's ports, each on its edge and in its order
[frozen]
start = "$build/garret_npd_low_power/spares_final/garret_npd.def"
keep = ["ports", "pin_order"]
reason = "the derivative keeps release 1.4's level's ports and each port's edge and order, while the outline, the pin positions and the keep-out move to the smaller outline"

include = ["signoff/garret_npd_hist256.limits.toml", "signoff/garret_npd_common.toml", "signoff/garret_npd_modes.toml"]
design = "hist256/design.json"
patience = 3

[vars]
build = "build"

# the level's own synthesis and layout, with spare cells designed in
[files]
synth = "$build/garret_npd_hist256/synth/garret_npd.v"
def = "$build/garret_npd_hist256/spares_final/garret_npd.def"
gds = "$build/garret_npd_hist256/spares_final/garret_npd.gds"

# the history macro, with the project's model like the others
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# the compact derivative's abstract, so that a chip can take the level in its
# place
[frozen]
start = "$build/garret_npd_compact/spares_final/garret_npd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the level is laid out anew from its own synthesis, on the compact derivative's outline with every pin copied from its final DEF"

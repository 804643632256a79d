include = ["signoff/garret_npd.limits.toml", "signoff/garret_npd_common.toml", "signoff/garret_npd_modes.toml"]
design = "design.json"
patience = 3

# build folder, which a trial layout elsewhere can take with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/garret_npd/synth/garret_npd.v"
def = "$build/garret_npd/final/garret_npd.def"
gds = "$build/garret_npd/final/garret_npd.gds"

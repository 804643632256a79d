include = ["signoff/garret_npd.limits.toml", "signoff/garret_npd_common.toml", "signoff/garret_npd_modes.toml"]
name = "garret_npd-threshold"
design = "$build/eco_threshold/source/design.json"
patience = 3

[vars]
build = "build"

# release 1.2: the patched RTL, its own synthesis, and the layout of 1.1 with
# the threshold change made in metal
[files]
synth = "$build/eco_threshold/synth/garret_npd.v"
def = "$build/garret_npd/eco_threshold_final/garret_npd.def"
gds = "$build/garret_npd/eco_threshold_final/garret_npd.gds"

# release 1.1's layout, whose cells, fill, clock tree and supply straps stay
[frozen]
start = "$build/garret_npd/spares_final/garret_npd.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change: three spare cells and sixteen existing gates are rewired, and only the nets whose pins changed are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 24 nets whose pins change, and up to six neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 30

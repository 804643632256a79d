include = ["signoff/garret_npd.limits.toml", "signoff/garret_npd_common.toml", "signoff/garret_npd_modes.toml"]
name = "garret_npd-spares"
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/garret_npd/synth/garret_npd.v"
def = "$build/garret_npd/spares_final/garret_npd.def"
gds = "$build/garret_npd/spares_final/garret_npd.gds"

# release 1.0's layout, which the spares join without moving any of its cells
[frozen]
start = "$build/garret_npd/final/garret_npd.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
except = ["spare_*"]
reason = "the spare cells, their tie cells and tie nets (all named spare_*) are the change; fill is taken out and put back around them, and the router may move wires on M2 to M6 next to the spares' pins"

# a base-layer change: spares only, every cell of 1.0 in place and unchanged
[[goal]]
figure = "cells_added"
max = 528

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# garret_npd_compact: settings that differ from flow/config.tcl

# floorplan
# The derivative's own outline: 1.6:1 at 60% starting utilization of the
# core less the keep-out, from the cells of release 1.4's level at its
# floorplan (4,183.2 um2), fixed with the RTL.
set fp(utilization) 0.60
set fp(core_width) 214.110
set fp(core_height) 132.840
# The band holds only three facing pairs and two lone history macros: lane 0's
# pairs and lane 1's bank 0 west of the keep-out, lane 1's bank 1 and its pair
# of banks 2 and 3 east of it.
set fp(band) split
# west edge of the accumulator group from the core's west edge: clear of lane
# 1's lone west channel, with its channels over that bank and the keep-out
set fp(acc_x) 93.74
# pins by edge and order from release 1.4's level, set anew on this outline
set fp(pins) reflow
set fp(keepout_upper_layers) {M6 M7}

# placement: the rows above the band and in the keep-out's column hold about
# 10,400 um2, which release 1.4's placed cells fill to about 48%, against 32%
# on release 1.4's outline at a density of 0.55
set place(density) 0.64

# clock tree: the macro clock gate's size in its pocket. An ICGx4 drives a
# macro clock pin with about 83 ps of transition at its output at SS, against
# the limit of 85 ps, and an ICGx5 with about 70 ps. The gates with two clock
# inputs (DC) are over twice as wide and do not fit beside the tap in an
# accumulator pocket.
set cts(pocket_gates) {ICGx5_ASAP7_75t_L}


# engineering change: the most slew at a clock buffer's loads on the
# extracted parasitics at SS, and the longest clock wire of one load. The
# trunk's slew at TT is about 0.81 of that at SS, so 70 ps keeps about 57 ps
# at TT against the limit of 60 ps. The root's wire from the clock pin to the
# tree runs about 137 um.
set eco(clock_slew) 70
set eco(clock_reach) 100

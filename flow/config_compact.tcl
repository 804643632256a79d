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
# of banks 2 and 3 east of it. Each lone macro faces the back of its neighbour
# across a pin channel of its own, so that its spare gap joins the column
# around the keep-out.
set fp(band) split
# pins by edge and order from release 1.4's level, set anew on this outline
set fp(pins) reflow
set fp(keepout_upper_layers) {M6 M7}

# placement: the rows above the band and in the keep-out's column hold about
# 10,400 um2, which release 1.4's placed cells fill to about 48%, against 32%
# on release 1.4's outline at a density of 0.55
set place(density) 0.64

# clock tree: sizes of a macro clock gate in its pocket, tried side by side
# with cts(buffers), smallest first
set cts(pocket_gates) {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}

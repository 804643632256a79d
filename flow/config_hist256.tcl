# garret_npd_hist256: settings that differ from flow/config.tcl

# floorplan
# The compact derivative's outline, frozen. The four 256x256 history macros
# (12,576.5 um2) and the level's cells at the floorplan (4,190.1 um2) fill
# 59.8% of the core less the keep-out.
set fp(utilization) 0.598
set fp(core_width) 214.110
set fp(core_height) 132.840
# Banks 0 and 1 face each other at the west core edge, bank 2 faces their
# back and bank 3 stands east of the keep-out with its pins toward the rows
# at the east edge. Both channels of the west pair and bank 2 stay at 8.5 um:
# at 7.5 and 7.0 um the pair's mouth overflowed at placement.
set fp(band) lone
set fp(column_rows) rows
set fp(hist_channel) 8.5
set fp(hist_lone_channel) 8.5
set fp(hist_east_channel) 7.9
# west edge of the accumulator group from the core's west edge: its channels
# open over the keep-out and bank 3, and west of it the rows above the band
# stay open from the west core edge to the keep-out's column
set fp(acc_x) 123.22
set fp(keepout_upper_layers) {M6 M7}

# placement: the rows above the band, in the keep-out's column and east of
# bank 3 hold about 12,200 um2
set place(density) 0.64

# clock tree: the macro clock gate's size in its pocket
set cts(pocket_gates) {ICGx5_ASAP7_75t_L}

# engineering change: the most slew at a clock buffer's loads on the
# extracted parasitics at SS, and the longest clock wire of one load
set eco(clock_slew) 70
set eco(clock_reach) 100

# spare cells: one history serves both lanes
set spare(units) {sorter:u_sort_l0,u_sort_l1 history:u_hist norm_acc:u_norm cfar:u_cfar report:u_fifo,u_port ingress:u_ingress,u_hop}

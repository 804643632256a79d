# garret_npd_hist256: settings that differ from flow/config.tcl

# floorplan
# The compact derivative's outline, frozen. The four 256x256 history macros
# and the compact derivative's cells give about 59.7% starting utilization of
# the core less the keep-out.
set fp(utilization) 0.597
set fp(core_width) 214.110
set fp(core_height) 132.840
set fp(band) lone
set fp(column_rows) none
set fp(hist_channel) 8.5
set fp(hist_lone_channel) 8.5
set fp(hist_east_channel) 7.9
set fp(acc_x) 116.92
set fp(keepout_upper_layers) {M6 M7}

# placement
set place(density) 0.64

# clock tree: the macro clock gate's size in its pocket
set cts(pocket_gates) {ICGx5_ASAP7_75t_L}

# engineering change: the most slew at a clock buffer's loads on the
# extracted parasitics at SS, and the longest clock wire of one load
set eco(clock_slew) 70
set eco(clock_reach) 100

# spare cells: one history serves both lanes
set spare(units) {sorter:u_sort_l0,u_sort_l1 history:u_hist norm_acc:u_norm cfar:u_cfar report:u_fifo,u_port ingress:u_ingress,u_hop}

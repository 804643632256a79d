# garret_npd_low_power: settings that differ from flow/config.tcl

# floorplan
set fp(keepout_upper_layers) {M6 M7}

# clock tree: sizes of a macro clock gate in its pocket, tried side by side
# with cts(buffers), smallest first
set cts(pocket_gates) {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}

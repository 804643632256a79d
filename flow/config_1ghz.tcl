# speed grade garret_npd_1ghz: settings that differ from flow/config.tcl

# floorplan
set fp(keepout_upper_layers) {M6 M7}

set start_db $::env(PD_RESULTS)/pdn.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

# global placement
global_placement -timing_driven -routability_driven -density $place(density)

# scan chains by location
stitch_scan_chains $block
buffer_scan_enable $block
buffer_ports
global_connect

# repair and legalize
# Cells that global placement leaves over macros and in the pin channels move
# up to 90 um when legalized, so timing is repaired on legal places and the
# repair's own moves are legalized again.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
optimize_mirroring
check_placement -verbose
check_layout

write_db $results/place.odb
write_def $results/place.def
file mkdir $results/place
write_verilog $results/place/$design.v

estimate_parasitics -placement
report_stage place

# overflow estimate from a trial global route, which is not kept
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
report_overflow place

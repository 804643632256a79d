set ::clock_tree_built 1
set start_db $::env(PD_RESULTS)/cts.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

# global route, and repair on its wires
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin $route(slew_margin)
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
report_overflow route

# Fill goes in ahead of detailed routing, so the router keeps its wires clear
# of the decap cells' metal.
filler_placement $route(fill_cells)
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $route(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $route(signal_layers) -] 1]

write_db $results/route.odb
write_def $results/route.def
file mkdir $results/route
write_verilog $results/route/$design.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PD_PLATFORM)/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_stage route
report_clock_tree route
report_wires route

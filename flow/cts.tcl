set start_db $::env(PD_RESULTS)/place.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

# Macro clock pins stay on the register tree, so that the tree builder gives
# each macro a leaf of its own and balances it against the registers.
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_buffer $cts(leaf_buffer) {*}$cts(tool_options)

# timing behind the tree, with port budgets against the mean arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree cts

# repair
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose
check_layout

write_db $results/cts.odb
write_def $results/cts.def

estimate_parasitics -placement
report_stage cts
report_clock_tree cts

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_noc]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_noc}]

# clock-tree transition at the slow corner; the typical and fast corners are
# held to 60 ps by the project's clock slew report
set_max_transition -clock_path 85 [all_clocks]

# the flow sources the constraints again after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakeram macros have a typical view only, so their delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_256x32}]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# report FIFO crossing
# the clocks are asynchronous and meet only in the report FIFO, whose Gray
# pointers and reset copies pass two-flop synchronizers and whose words are read
# under the synchronized pointer, so the bound keeps the bits of a pointer within
# one clk_core period of each other
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
# the same bound for the read pointer and the clk_noc reset copy
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
# a synchronizer samples at any phase, so no hold check applies
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
# likewise in the other direction
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]

# the speed grade sets its own functional clk_core period before sourcing this file
if {![info exists func_core_period]} {
  set func_core_period 1111
}
set core_period $func_core_period
set noc_period 1666
source [file join [file dirname [info script]] garret_npd_common.sdc]

# functional mode holds the scan controls low
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set noc_clock [at_mean_arrival clk_noc]

# tone stream
set_input_delay {*}$core_clock -max 450 [get_ports tone_*]
set_input_delay {*}$core_clock -min 0 [get_ports tone_*]

# report interface
set_input_delay {*}$noc_clock -max 800 [get_ports rpt_ready]
set_input_delay {*}$noc_clock -min 0 [get_ports rpt_ready]
set_output_delay {*}$noc_clock -max 800 [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$noc_clock -min 0 [get_ports {rpt_valid rpt_data*}]

# scan pins, half a period outside
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$noc_clock -max [expr {0.5 * $noc_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$noc_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$noc_clock -max [expr {0.5 * $noc_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$noc_clock -min 0 [get_ports {scan_out[15]}]

# resets
# each reset is sampled by a plain two-flop synchronizer and may change at any
# time, so it is bounded like a crossing and has no hold check
set_max_delay $func_core_period -ignore_clock_latency -from [get_ports rst_core_n]
# same bound for the clk_noc reset
set_max_delay $func_core_period -ignore_clock_latency -from [get_ports rst_noc_n]
# asynchronous inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_noc_n}]

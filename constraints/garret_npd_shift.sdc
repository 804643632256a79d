# the crossing bounds keep the functional clk_core period, which the speed grade sets before sourcing this file
if {![info exists func_core_period]} {
  set func_core_period 1111
}
set core_period 10000
set noc_period 10000
source [file join [file dirname [info script]] garret_npd_common.sdc]

# shift mode holds the scan controls high
set_case_analysis 1 [get_ports {scan_en scan_mode}]
# the tester holds both resets released while it shifts, and scan_mode routes
# each reset pin around its synchronizers into both clock domains
set_case_analysis 1 [get_ports {rst_core_n rst_noc_n}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set noc_clock [at_mean_arrival clk_noc]

# every port is driven and sampled by the tester at 4 ns
set core_inputs [get_ports {tone_* rst_core_n scan_en scan_mode}]
set core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set noc_inputs [get_ports {rst_noc_n rpt_ready scan_in[15]}]
set noc_outputs [get_ports {rpt_valid rpt_data* scan_out[15]}]

# clk_core chains and tone pins
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# clk_noc chain and report pins
set_input_delay {*}$noc_clock -max 4000 $noc_inputs
set_input_delay {*}$noc_clock -min 0 $noc_inputs
set_output_delay {*}$noc_clock -max 4000 $noc_outputs
set_output_delay {*}$noc_clock -min 0 $noc_outputs

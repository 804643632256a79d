set stage $::env(POWER_STAGE)
set start_db $::env(PD_RESULTS)/$stage.odb
if {![file exists $start_db]} {
  puts stderr "power estimate: no database $start_db"
  exit 1
}
if {$stage ni {floorplan pdn place}} {
  set ::clock_tree_built 1
}
set corners SS
source [file join [file dirname [info script]] .. flow setup.tcl]

# functional mode, as sign-off takes power
set_case_analysis 0 [get_ports scan_en]

# parasitics
set spef $results/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# workload activity from the simulation of this stage's netlist
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_power -corner ss > $::env(POWER_REPORT)
report_power -corner ss -instances [get_cells -filter "is_memory == 1"] >> $::env(POWER_REPORT)
puts "power estimate: stage $stage, parasitics $parasitics"

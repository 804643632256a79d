source $env(STA_SETUP)
set corner $env(STA_CORNER)

foreach library [concat [set cell_libs_$corner] $macro_libs] {
  read_liberty $library
}
read_verilog $env(STA_NETLIST)
link_design $env(STA_TOP)
read_sdc $env(STA_SDC)

# ideal clocks and no wire load, so this is a first look at logic depth only
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

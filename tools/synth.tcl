# settings come from tools/tools.mk through the environment
set out [file normalize [lindex $argv 0]]
set top $env(SYNTH_TOP)
file mkdir $out

source $env(TECH_SETUP)
set_thread_count $env(SYNTH_THREADS)

# slow corner, RVT ahead of LVT, macros last for the units
read_liberty {*}$cell_libs_SS {*}$macro_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# barred cells
# scan flops are swapped in after the floorplan, so synthesis must not map to them
set barred {SDF*}
set list [open $dont_use_file]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend barred $line
  }
}
close $list
set_dont_use -quiet $barred

# registers stay as written, with their own polarity, so the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set rtl_options [list -top $top -blackbox fakeram_256x128 -blackbox fakeram7_256x256 -blackbox fakeram7_256x32]
foreach setting $env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $setting
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# the reset synchronizers keep their own logic, so that each bypass mux stays a
# cell of its own and case analysis on scan_mode cuts the raw reset pin off the
# logic behind it
set kept [get_cells $env(SYNTH_KEEP_INSTANCES)]
puts "synth: [llength $kept] instances held"
if {[llength $kept]} {
  set_dont_touch $kept
}

# clock gates placed by npd_clock_gate stay, even where one is always open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates held"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
file mkdir $out/reference
write_reference -findings $out/reference/findings.txt $out/reference/$top.ref.v

set start_db $::env(PD_RESULTS)/floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $pdn($layer) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(cut_pitch_M6_M7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_M8_M9)

# macros: M5 straps over each one reach its M4 supply bars
set macro_cells [list]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macro_cells} {
    lappend macro_cells $master
  }
}
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE -halo $pdn(macro_halo)
lassign $pdn(macro_M5) width spacing pitch offset
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $results/pdn.odb
write_def $results/pdn.def

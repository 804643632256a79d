source $::env(PD_TECH_SETUP)
set_thread_count $::env(PD_THREADS)
set design garret_npd
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)

# A timing view is written in a session with its own corner's libraries alone,
# because with several corners loaded every view gets the slow corner's
# clock-to-output.
if {$corner ne ""} {
  foreach lib [concat [set cell_libs_$corner] $macro_libs] {
    read_liberty $lib
  }
}

# routed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# timing view of one corner
if {$corner ne ""} {
  read_spef $out/$design.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  exit
}

# abstract
# write_abstract_lef closes every layer over the whole die. Its obstructions
# are replaced by ones on each routing layer below the supply pins, open where
# the block has a routing blockage of its own, so that the keep-out stays free
# for the chip on M1 to M5.
proc subtract {rects hole} {
  lassign $hole hx1 hy1 hx2 hy2
  set pieces [list]
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      lappend pieces $rect
      continue
    }
    if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
    if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
    if {$hx1 > $x1} { lappend pieces [list $x1 [expr {max($y1, $hy1)}] $hx1 [expr {min($y2, $hy2)}]] }
    if {$hx2 < $x2} { lappend pieces [list $hx2 [expr {max($y1, $hy1)}] $x2 [expr {min($y2, $hy2)}]] }
  }
  return $pieces
}

set block [ord::get_db_block]
set supply_level 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$supply_level == 0} {
  error "the layout has no supply pins"
}

set die [$block getDieArea]
set dbu [$block getDefUnits]
set obstructions ""
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level == 0 || $level >= $supply_level} {
    continue
  }
  set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[$box getTechLayer] eq $layer} {
      set rects [subtract $rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  append obstructions "    LAYER [$layer getName] ;\n"
  foreach rect $rects {
    append obstructions "      RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
  }
}

write_abstract_lef -bloat_occupied_layers $out/$design.lef.tool
set file [open $out/$design.lef.tool]
set text [read $file]
close $file
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n$obstructions  END\n" text]} {
  error "the abstract has no obstructions to replace"
}
set file [open $out/$design.lef w]
puts -nonewline $file $text
close $file
file delete $out/$design.lef.tool

# netlist without the physical-only cells
set physical [list]
set file [open $::env(HANDOFF_PHYSICAL)]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    lappend physical $name
  }
}
close $file
write_verilog -remove_cells $physical $out/$design.v

# parasitics
source $::env(PD_PLATFORM)/setRC.tcl
extract_parasitics -ext_model_file $::env(PD_PLATFORM)/rcx_patterns.rules
write_spef $out/$design.spef

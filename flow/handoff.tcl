source $::env(PD_TECH_SETUP)
set_thread_count $::env(PD_THREADS)
set design garret_npd
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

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

# timing view of one mode at one corner
if {$corner ne ""} {
  read_spef $out/$design.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out/${design}_${mode}_$corner.lib
  exit
}

# abstract
# write_abstract_lef closes every layer over the whole die. Its obstructions
# are replaced by ones on each routing layer below the supply pins, open where
# the block has a routing blockage of its own, so that the keep-out stays free
# for the chip on M1 to M5. Above those layers the keep-out is closed only over
# the block's own shapes, so that the chip can reach its monitor on M6 and up
# between the block's wires.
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

# keep-out: the routing blockages' outline
set keepout ""
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$keepout eq ""} {
    set keepout $rect
  } elseif {$rect ne $keepout} {
    error "routing blockages of more than one outline"
  }
}
if {$keepout eq ""} {
  error "the layout has no routing blockage for the keep-out"
}

# Blockages above the keep-out's own layers only keep the block's router off
# it (the speed grade on M6 and M7). They are taken out before the abstracts
# are written, so that the chip sees the block's own shapes there.
foreach blockage [$block getObstructions] {
  if {[[[$blockage getBBox] getTechLayer] getName] ni $::env(HANDOFF_OPEN_LAYERS)} {
    odb::dbObstruction_destroy $blockage
  }
}

# the block's own shapes over the keep-out, from an abstract that grows them
# by one spacing
write_abstract_lef -bloat_factor 1 $out/$design.lef.shapes
set file [open $out/$design.lef.shapes]
set shapes_text [read $file]
close $file
file delete $out/$design.lef.shapes
if {![regexp {\n  OBS\n(.*?)\n  END\n} $shapes_text -> shapes_obs]} {
  error "the detailed abstract has no obstructions"
}
set shapes [dict create]
set shape_layer ""
lassign $keepout kx1 ky1 kx2 ky2
foreach line [split $shapes_obs "\n"] {
  set line [string trim $line]
  if {[regexp {^LAYER (\S+)} $line -> shape_layer]} {
    continue
  }
  if {[regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;$} $line -> x1 y1 x2 y2]} {
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set x1 [expr {max($x1, $kx1)}]
    set y1 [expr {max($y1, $ky1)}]
    set x2 [expr {min($x2, $kx2)}]
    set y2 [expr {min($y2, $ky2)}]
    if {$x1 < $x2 && $y1 < $y2} {
      dict lappend shapes $shape_layer [list $x1 $y1 $x2 $y2]
    }
  } elseif {$line ne "" && ![string match "DESIGNRULEWIDTH*" $line]} {
    error "unread line in the detailed abstract: $line"
  }
}

set obstructions ""
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level == 0 || $level >= $supply_level} {
    continue
  }
  set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  set open 0
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[$box getTechLayer] eq $layer} {
      set rects [subtract $rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      set open 1
    }
  }
  if {!$open} {
    set rects [concat [subtract $rects $keepout] \
      [expr {[dict exists $shapes [$layer getName]] ? [dict get $shapes [$layer getName]] : {}}]]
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

# clock pockets: the short rows beside each macro clock pin (flow/floorplan.tcl)

# The POCKET row beside the clock pin of macro instance inst, and the place in
# it nearest the pin for a cell of the given width in database units, as
# {row x y}. Stops the flow when no pocket row lies within reach um of the pin.
proc pocket_place {inst width reach} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach row [$block getRows] {
    if {![string match {POCKET_*} [$row getName]]} {
      continue
    }
    set box [$row getBBox]
    if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} {
      continue
    }
    set distance [expr {min(abs($pin_x - [$box xMin]), abs($pin_x - [$box xMax]))}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $row $distance]
    }
  }
  if {$best eq "" || [lindex $best 1] > round($reach * $dbu)} {
    error "pockets: no pocket row beside the clock pin of [$inst getName]"
  }
  set row [lindex $best 0]
  set box [$row getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [$box xMin]
  } else {
    set x [expr {[$box xMax] - $width}]
  }
  return [list $row $x [$box yMin]]
}

# The clock gate that drives the clock pin of macro instance inst and nothing
# else, or "" where the pin has none: an instance of a master that the
# library marks as an integrated clock gate.
proc macro_clock_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1} {
    return ""
  }
  set gate [$driver getInst]
  set cell [get_lib_cells -quiet */[[$gate getMaster] getName]]
  if {[llength $cell] == 0 || ![get_property [lindex $cell 0] is_clock_gate]} {
    return ""
  }
  return $gate
}

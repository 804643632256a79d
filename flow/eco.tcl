set ::clock_tree_built 1
set start_db $::env(PD_RESULTS)/route.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

# parasitics
if {[file exists $results/route.spef]} {
  read_spef $results/route.spef
} else {
  estimate_parasitics -global_routing
}

# what stands before the change
proc layout_state {block} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [list]
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc worst_slack {check corner} {
  set paths [find_timing_paths -path_delay $check -corner $corner]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

set setup_before [worst_slack max ss]
set hold_before [worst_slack min ff]
puts [format "eco: worst setup %.1f ps (ss), worst hold %.1f ps (ff)" $setup_before $hold_before]
lassign [layout_state $block] cells_before nets_before

# clock buffers on the extracted slew
# The tree builder sizes the trunk on estimated wires. A clock buffer whose
# extracted slew at any load exceeds eco(clock_slew) at SS takes the next size
# of cts(buffers) until it holds. Its nets are routed again, so the extracted
# figure does not tell what the wire to a larger buffer will be: a clock net
# of one load farther than eco(clock_reach) um from its driver, such as the
# root's wire from the clock pin to the tree, gets a repeater of the largest
# size half way instead.
proc load_slew {inst} {
  set net [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
proc slow_clock_buffers {limit} {
  global cts
  set slow [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $cts(buffers) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    if {[llength [get_property $input clocks]] > 0 && [load_slew $inst] > $limit} {
      lappend slow $inst
    }
  }
  return $slow
}
proc long_clock_nets {reach} {
  global cts
  set block [ord::get_db_block]
  set long [list]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cts(buffers) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set cell [get_cells [$inst getName]]
    if {[llength [get_property [get_pins -of_objects $cell -filter "direction == input"] clocks]] == 0} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
      -filter "direction == input"]
    if {[llength $loads] != 1} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    lassign [[$block findInst [get_full_name [get_cells -of_objects $loads]]] getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $reach * [$block getDefUnits]} {
      lappend long [list $inst $loads $x0 $y0 $x1 $y1]
    }
  }
  return $long
}
set slow_clock_buffers [expr {[info exists eco(clock_slew)] ? [slow_clock_buffers $eco(clock_slew)] : [list]}]
set long_clock_nets [expr {[info exists eco(clock_reach)] ? [long_clock_nets $eco(clock_reach)] : [list]}]
set added 0
set removed 0
set resized 0
set moved 0
set touched [list]

if {$setup_before < $eco(setup_margin) || $hold_before < $eco(hold_margin) || [llength $slow_clock_buffers] > 0 ||
    [llength $long_clock_nets] > 0} {
  # Fill comes out for the new cells and goes back in after them.
  remove_fillers
  global_route -start_incremental
  foreach inst $slow_clock_buffers {
    set index [lsearch -exact $cts(buffers) [[$inst getMaster] getName]]
    while {$index + 1 < [llength $cts(buffers)] && [load_slew $inst] > $eco(clock_slew)} {
      set before [load_slew $inst]
      incr index
      replace_cell [get_cells [$inst getName]] [lindex $cts(buffers) $index]
      puts [format "eco: clock buffer %s takes %s, slew at its loads %.1f to %.1f ps" [$inst getName] \
        [lindex $cts(buffers) $index] $before [load_slew $inst]]
    }
  }
  foreach entry $long_clock_nets {
    lassign $entry inst loads x0 y0 x1 y1
    set before [load_slew $inst]
    set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    set repeater [insert_buffer -buffer_cell [lindex $cts(buffers) end] -load_pins $loads -location $location \
      -buffer_name clkrepeat -net_name clkrepeat_net]
    puts [format "eco: clock net of %s, %.1f um to its load, gets repeater %s at (%.1f, %.1f) um; extracted slew %.1f ps" \
      [$inst getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}] [get_full_name $repeater] {*}$location $before]
  }

  repair_timing -setup -setup_margin $eco(setup_margin) {*}$eco(tool_options)
  repair_timing -hold -hold_margin $eco(hold_margin) {*}$eco(tool_options)

  # Cells that stand as they were are locked, so that only new and resized
  # cells move when legalized.
  set locked [list]
  foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] eq $state &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets whose pins changed or moved
  lassign [layout_state $block] cells_after nets_after
  set changed [dict create]
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
      dict set changed $name 1
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      incr resized
      dict set changed $name 1
    } elseif {[dict get $cells_before $name] ne $state} {
      incr moved
      dict set changed $name 1
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] && ![regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
      incr removed
    }
  }
  dict for {name pins} $nets_after {
    set rerouted [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
      if {[dict exists $changed [lindex [split $pin /] 0]]} {
        set rerouted 1
      }
    }
    if {$rerouted} {
      lappend touched $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  filler_placement $route(fill_cells)
  global_connect
  check_placement -verbose
}

# Wires that stand are kept, so with no change the router only checks them.
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $route(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $route(signal_layers) -] 1]
set changes [format "eco changes %d added %d removed %d resized %d moved %d nets_rerouted %d" \
  [expr {$added + $removed + $resized + $moved}] $added $removed $resized $moved [llength $touched]]
puts $changes

write_db $results/eco.odb
write_def $results/eco.def
file mkdir $results/eco
write_verilog $results/eco/$design.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PD_PLATFORM)/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_stage eco
set summary [open $reports/eco_summary.txt a]
report_line $summary $changes
close $summary
report_clock_tree eco
report_wires eco

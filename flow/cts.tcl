set start_db $::env(PD_RESULTS)/place.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

# macro clock pockets
# Each macro clock pin gets a buffer of its own in the pocket rows beside it,
# and that buffer a driver of its own in the first row at the channel's mouth.
# The wire down the channel then runs between two buffers of the tree's largest
# size, and the tree reaches the macro at the mouth like any register near by.
# Both stand before the tree is built, which balances the macros through them.
source [file join [file dirname [info script]] pockets.tcl]
set pockets [dict create]
set gates [dict create]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins "[$inst getName]/clk"]
  set gate [macro_clock_gate $inst]
  if {$gate ne ""} {
    # a clock gate stands in the pocket buffer's place (flow/floorplan.tcl)
    lassign [pocket_place $inst [[$gate getMaster] getWidth] $cts(pocket_reach)] row
    set buffer [get_cells [$gate getName]]
    set input [get_pins "[$gate getName]/CLK"]
    dict set gates [get_full_name $pin] 1
  } else {
    set width [[[ord::get_db] findMaster [lindex $cts(buffers) end]] getWidth]
    lassign [pocket_place $inst $width $cts(pocket_reach)] row x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell [lindex $cts(buffers) end] -load_pins $pin \
      -location $location -buffer_name clkpocket -net_name clkpocket_net]
    place_inst -name [get_full_name $buffer] -location $location -orientation [$row getOrient] -status FIRM
    set input [get_pins -of_objects $buffer -filter "direction == input"]
  }
  set box [$row getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set macro_box [$inst getBBox]
  set mouth_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set mouth_y [expr {([$macro_box yMax] + [um $fp(macro_halo)]) / double($dbu)}]
  } else {
    set mouth_y [expr {([$macro_box yMin] - [um $fp(macro_halo)]) / double($dbu) - $row_height}]
  }
  set mouth [insert_buffer -buffer_cell [lindex $cts(buffers) end] -load_pins $input \
    -location [list $mouth_x $mouth_y] -buffer_name clkmouth -net_name clkchannel_net]
  set_dont_touch [list $buffer $mouth]
  dict set pockets [get_full_name $pin] [list $buffer [get_pins -of_objects $mouth -filter "direction == input"] $input]
}
detailed_placement

# Macro clock pins stay on the register tree, so that the tree builder gives
# each macro a leaf of its own and balances it against the registers.
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_buffer $cts(leaf_buffer) {*}$cts(tool_options)

# A macro clock gate drives its pin alone. The tree builder buffers the gated
# net too, which puts a stage behind the gate outside the pocket, so those
# buffers come out again by name.
set gate_buffers [list]
dict for {pin entry} $pockets {
  if {![dict exists $gates $pin]} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  while {[get_full_name [get_cells -of_objects $driver]] ne [get_full_name [lindex $entry 0]]} {
    set cell [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      error "cts: [get_full_name $cell] stands between a macro clock gate and $pin"
    }
    lappend gate_buffers [get_full_name $cell]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
}
if {[llength $gate_buffers] > 0} {
  puts "cts: [llength $gate_buffers] tree buffers behind macro clock gates removed: $gate_buffers"
  remove_buffers {*}$gate_buffers
}

# The wire down each pin channel runs on the clock layers at twice the spacing.
# The router writes wires of a double-width rule at the least width on this kit.
create_ndr -name clock_pocket -spacing *2
dict for {pin entry} $pockets {
  assign_ndr -ndr clock_pocket -net [get_full_name [get_nets -of_objects [lindex $entry 2]]]
}

# mean clock arrival of each clock's registers
estimate_parasitics -placement
set macro_pins [list]
set register_pins [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    lappend macro_pins [list $pin $clock]
  } else {
    dict lappend register_pins $clock $pin
  }
}
set mean [dict create]
dict for {clock pins} $register_pins {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  dict set mean $clock [expr {$total / [llength $pins]}]
}

# pocket buffer size
# Of the sizes that hold the macro pin's slew, each pocket buffer takes the one
# that brings its macro nearest the mean of the registers. A clock gate in a
# pocket buffer's place takes its sizes from cts(pocket_gates), tried side by
# side with the buffers.
unset_dont_touch [lmap entry [dict values $pockets] {lindex $entry 0}]
set pocket_size [dict create]
set gate_sizes [expr {[info exists cts(pocket_gates)] ? $cts(pocket_gates) : [list]}]
if {[dict size $gates] > 0 && [llength $gate_sizes] == 0} {
  error "cts: macro clock gates in pockets, and no cts(pocket_gates) to size them"
}
set trials [expr {max([llength $cts(buffers)], [llength $gate_sizes])}]
for {set trial 0} {$trial < $trials} {incr trial} {
  set buffer_cell [lindex $cts(buffers) [expr {min($trial, [llength $cts(buffers)] - 1)}]]
  set gate_cell [lindex $gate_sizes [expr {min($trial, [llength $gate_sizes] - 1)}]]
  dict for {pin entry} $pockets {
    replace_cell [lindex $entry 0] [expr {[dict exists $gates $pin] ? $gate_cell : $buffer_cell}]
  }
  estimate_parasitics -placement
  foreach macro $macro_pins {
    lassign $macro pin clock
    set name [get_full_name $pin]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set miss [expr {abs([get_property $pin arrival_max_rise] - [dict get $mean $clock])}]
    set cell [expr {[dict exists $gates $name] ? $gate_cell : $buffer_cell}]
    if {$slew <= $cts(pocket_slew) && (![dict exists $pocket_size $name] || $miss < [lindex [dict get $pocket_size $name] 1])} {
      dict set pocket_size $name [list $cell $miss]
    }
  }
}
dict for {pin entry} $pockets {
  set largest [expr {[dict exists $gates $pin] ? [lindex $gate_sizes end] : [lindex $cts(buffers) end]}]
  set cell [expr {[dict exists $pocket_size $pin] ? [lindex [dict get $pocket_size $pin] 0] : $largest}]
  replace_cell [lindex $entry 0] $cell
  set_dont_touch [lindex $entry 0]
  puts "clock pocket: $pin gets $cell at [[$block findInst [get_full_name [lindex $entry 0]]] getLocation]"
}

# macro clock balance
# The tree builder balances a macro on its estimate of the channel wire, which
# can leave it early. Each early macro gets one more stage ahead of its pocket
# buffer per round, sized from the tree's buffers to come nearest the mean of
# its clock's registers, or none if no size helps.
estimate_parasitics -placement
for {set round 1} {$round <= $cts(macro_stages)} {incr round} {
  set early [list]
  foreach entry $macro_pins {
    lassign $entry pin clock
    set latency [get_property $pin arrival_max_rise]
    puts [format "macro clock balance: round %d %s %.1f ps against a mean of %.1f ps" $round \
      [get_full_name $pin] $latency [dict get $mean $clock]]
    if {[dict get $mean $clock] - $latency > $cts(macro_tolerance)} {
      lappend early [list $pin $clock $latency]
    }
  }
  if {[llength $early] == 0} {
    break
  }

  set stages [list]
  foreach entry $early {
    lassign $entry pin clock latency
    set load [lindex [dict get $pockets [get_full_name $pin]] 1]
    set mouth [get_cells -of_objects $load]
    unset_dont_touch $mouth
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    lassign [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] x y
    set stage [insert_buffer -buffer_cell [lindex $cts(buffers) 0] -load_pins [list $load] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbalance -net_name clkbalance_net]
    set_dont_touch $mouth
    lappend stages [list $stage $pin $clock [expr {[dict get $mean $clock] - $latency}]]
  }
  estimate_parasitics -placement

  foreach entry $stages {
    lassign $entry stage pin clock before
    set best ""
    foreach cell $cts(buffers) {
      replace_cell $stage $cell
      set miss [expr {abs([dict get $mean $clock] - [get_property $pin arrival_max_rise])}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $cell $miss]
      }
    }
    if {[lindex $best 1] < $before} {
      replace_cell $stage [lindex $best 0]
      puts "macro clock balance: [get_full_name $pin] gets [lindex $best 0]"
    } else {
      remove_buffers [get_full_name $stage]
      set macro_pins [lsearch -all -inline -not -index 0 $macro_pins $pin]
    }
  }
}

# timing behind the tree, with port budgets against the mean arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree cts

# repair
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose
check_layout

write_db $results/cts.odb
write_def $results/cts.def

estimate_parasitics -placement
report_stage cts
report_clock_tree cts

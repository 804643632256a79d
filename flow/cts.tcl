set start_db $::env(PD_RESULTS)/place.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

# Macro clock pins stay on the register tree, so that the tree builder gives
# each macro a leaf of its own and balances it against the registers.
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_buffer $cts(leaf_buffer) {*}$cts(tool_options)

# macro clock balance
# A macro's clock pin lies at the closed end of its pin channel, which has no
# rows, so its leaf buffer drives 30 to 90 um of wire into a 25 fF pin, and the
# tree builder leaves some macros up to 15 ps early. Each early macro gets one
# more stage beside its leaf buffer per round, sized from the tree's buffers to
# come nearest the mean of its clock's registers, or none if no size helps.
estimate_parasitics -placement
set dbu [$block getDefUnits]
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
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lassign [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] x y
    set stage [insert_buffer -buffer_cell [lindex $cts(buffers) 0] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbalance -net_name clkbalance_net]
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

set ::clock_tree_built 1
set start_db $::env(PD_RESULTS)/eco.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
read_spef $results/eco.spef

# the signed-off layout as it stands
set before [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set wires_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    dict set wires_before [$net getName] [$wire getLength]
  }
}

# Fill comes out so that the spares can take free sites, and goes back in
# around them.
remove_fillers
global_route -start_incremental

# clusters from the plan, each with its own tie cells
set plan [open $::env(PD_SPARE_PLAN)]
set clusters [list]
foreach line [split [read $plan] "\n"] {
  if {[lindex $line 0] eq "cluster"} {
    lappend clusters [lrange $line 1 end]
  }
}
close $plan
if {[llength $clusters] == 0} {
  error "spares: the plan holds no clusters"
}

set spares [list]
set tie_nets [list]
foreach cluster $clusters {
  lassign $cluster index unit x y
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set ties [list]
  for {set tie 0} {$tie < $spare(ties)} {incr tie} {
    set inst [odb::dbInst_create $block [$db findMaster $spare(tie_cell)] "spare_${index}_tielo_${tie}"]
    set net [odb::dbNet_create $block "spare_${index}_tie_${tie}"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend ties $inst
    lappend tie_nets $net
  }
  set pin_count 0
  foreach {master count} $spare(mix) {
    set kind [string tolower [lindex [split $master _] 0]]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${index}_${kind}_${copy}"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $tie_nets end-[expr {$pin_count % $spare(ties)}]]
          incr pin_count
        }
      }
      lappend spares $inst
    }
  }
  foreach inst [concat $spares $ties] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
  set spares [concat $spares $ties]
}
global_connect

# Every cell of the signed-off layout is locked, so only the spares move
# when they are legalized.
set locked [list]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
global_route -end_incremental -congestion_report_file $reports/spares_congestion.rpt

filler_placement $route(fill_cells)
global_connect
check_placement -verbose

# The router keeps the wires that stand and routes the tie nets, moving
# neighbouring wires only where a new cell's pins need the room.
detailed_route -output_drc $reports/spares_drc.rpt \
  -bottom_routing_layer [lindex [split $route(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $route(signal_layers) -] 1]

# what changed
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $before $name] ne $state} {
    incr moved
  }
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  if {![dict exists $wires_before [$net getName]] || [dict get $wires_before [$net getName]] != [$wire getLength]} {
    incr rerouted
  }
}
set changes [format "spares clusters %d added %d resized %d moved %d nets_rerouted %d" \
  [llength $clusters] $added $resized $moved $rerouted]
puts $changes

write_db $results/spares.odb
write_def $results/spares.def
file mkdir $results/spares
write_verilog $results/spares/$design.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PD_PLATFORM)/rcx_patterns.rules
write_spef $results/spares.spef
read_spef $results/spares.spef
report_stage spares
set summary [open $reports/spares_summary.txt a]
report_line $summary $changes
close $summary
report_clock_tree spares
report_wires spares

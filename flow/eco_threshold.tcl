set ::clock_tree_built 1
set start_db $::env(PD_RESULTS)/spares.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
read_spef $results/spares.spef

# the release 1.1 layout as it stands, fill included
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    dict set wires_before [$net getName] [$wire getLength]
  }
}

proc plain_name {object} {
  string map [list "\\" ""] [$object getName]
}

proc find_insts {pattern} {
  set found [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_threshold: [plain_name $inst]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_threshold: net [plain_name $net] has no cell driver"
}

proc expect_master {inst pattern what} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco_threshold: $what [plain_name $inst] is a $master, not $pattern"
  }
}

# THRESH clock gates and their enable terms
set gates [find_insts {^u_ingress\.g_table\[(\d)\]\.u_gate_thresh\.u_icg$}]
set event_registers [find_insts {^u_ingress\.config_carriers\[(\d)\]\$_DFF_P_$}]
if {[llength $gates] != 8 || [llength $event_registers] != 8} {
  error "eco_threshold: found [llength $gates] THRESH clock gates and [llength $event_registers] CONFIG event registers, not 8 and 8"
}

set enables [list]
foreach gate $gates {
  set enable [driver_of [pin_net $gate ENA]]
  expect_master $enable AO21* "the enable of [plain_name $gate]"
  lappend enables $enable
}
set is_thresh [pin_net [lindex $enables 0] A1]
foreach enable $enables {
  if {[pin_net $enable A1] ne $is_thresh} {
    error "eco_threshold: the THRESH gate enables share no index term on A1"
  }
}
set is_thresh_driver [driver_of $is_thresh]
expect_master $is_thresh_driver INV* "the driver of the index term"
set is_thresh_n [pin_net $is_thresh_driver A]

# CONFIG event terms: the write term is the input that all eight share
set events [list]
foreach register $event_registers {
  set event [driver_of [pin_net $register D]]
  expect_master $event AND3* "the CONFIG event of [plain_name $register]"
  lappend events $event
}
set table_write ""
foreach pin {A B C} {
  set net [pin_net [lindex $events 0] $pin]
  if {[llength [lsearch -all -exact [lmap event $events {pin_net $event $pin}] $net]] == 8} {
    set table_write $net
    set write_pin $pin
  }
}
if {$table_write eq ""} {
  error "eco_threshold: the CONFIG event gates share no write term"
}

# Each gate's open term is AND3(table_write, select, not enabled), and the
# select is the input that it shares with the CONFIG event of its carrier.
set selects [list]
foreach enable $enables event $events {
  set open [driver_of [pin_net $enable A2]]
  expect_master $open AND3* "the open term of [plain_name $enable]"
  set open_inputs [lmap pin {A B C} {pin_net $open $pin}]
  if {$table_write ni $open_inputs} {
    error "eco_threshold: the open term [plain_name $open] does not take the write term"
  }
  set select ""
  foreach pin {A B C} {
    set net [pin_net $event $pin]
    if {$net ne $table_write && $net in $open_inputs} {
      set select $net
    }
  }
  if {$select eq ""} {
    error "eco_threshold: no select term shared by [plain_name $open] and [plain_name $event]"
  }
  lappend selects $select
}

# nearest cluster with a free inverter and two free NOR2 cells
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set sum_x 0
set sum_y 0
foreach inst [concat $enables $events] {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / 16.0}]
set centre_y [expr {$sum_y / 16.0}]

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(invx2|nor2x1)_\d+$} [$inst getName] -> cluster kind] && [spare_free $inst]} {
    dict lappend clusters $cluster [list $kind $inst]
  }
}
set best ""
dict for {cluster members} $clusters {
  set inverters [lmap member $members {if {[lindex $member 0] eq "invx2"} {lindex $member 1} else continue}]
  set nors [lmap member $members {if {[lindex $member 0] eq "nor2x1"} {lindex $member 1} else continue}]
  if {[llength $inverters] < 1 || [llength $nors] < 2} {
    continue
  }
  lassign [[lindex $nors 0] getLocation] x y
  set distance [expr {hypot($x - $centre_x, $y - $centre_y) / $dbu}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $cluster [lindex $inverters 0] [lrange [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nors] 0 1]]
  }
}
if {$best eq ""} {
  error "eco_threshold: no cluster has a free inverter and two free NOR2 cells"
}
lassign $best distance cluster spare_inverter spare_nors
lassign $spare_nors spare_thresh spare_config
puts [format "eco_threshold: cluster %s, %.1f um from the edited cells" $cluster $distance]

# edit table, printed as it is made
set ::edits [list]
set ::touched [dict create]
# Spares and their tie nets are dont_touch, which blocks any edit of their
# pins, so the flag is lifted around each edit and set again.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [list]
  foreach object [list $inst $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  lappend ::edits [list [plain_name $inst]/$pin [expr {$old eq "NULL" ? "open" : [plain_name $old]}] [plain_name $net]]
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      dict set ::touched [$changed getName] $changed
    }
  }
}

global_route -start_incremental

set table_write_n [odb::dbNet_create $block eco_table_write_n]
set thresh_write [odb::dbNet_create $block eco_thresh_write]
set config_write [odb::dbNet_create $block eco_config_write]

move_pin $spare_inverter A $table_write
move_pin $spare_inverter Y $table_write_n
move_pin $spare_thresh A $is_thresh_n
move_pin $spare_thresh B $table_write_n
move_pin $spare_thresh Y $thresh_write
move_pin $spare_config A $is_thresh
move_pin $spare_config B $table_write_n
move_pin $spare_config Y $config_write
foreach enable $enables select $selects {
  move_pin $enable A1 $thresh_write
  move_pin $enable A2 $select
}
foreach event $events {
  move_pin $event $write_pin $config_write
}

# Every net that gained or lost a pin is routed again from scratch.
dict for {name net} $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_threshold_congestion.rpt

detailed_route -output_drc $reports/eco_threshold_drc.rpt \
  -bottom_routing_layer [lindex [split $route(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $route(signal_layers) -] 1]

# what changed
set added 0
set removed 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $before $name] ne $state} {
    incr moved
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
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
set changes [format "eco_threshold pins_moved %d nets_touched %d added %d removed %d resized %d moved %d nets_rerouted %d" \
  [llength $::edits] [dict size $::touched] $added $removed $resized $moved $rerouted]
puts $changes

write_db $results/eco_threshold.odb
write_def $results/eco_threshold.def
file mkdir $results/eco_threshold
write_verilog $results/eco_threshold/$design.v

set table [open $reports/eco_threshold_edits.txt w]
puts $table [format "cluster %s %.1f um" $cluster $distance]
foreach edit $::edits {
  puts $table [join $edit "  "]
}
close $table

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PD_PLATFORM)/rcx_patterns.rules
write_spef $results/eco_threshold.spef
read_spef $results/eco_threshold.spef
report_stage eco_threshold
set summary [open $reports/eco_threshold_summary.txt a]
report_line $summary $changes
close $summary
report_clock_tree eco_threshold
report_wires eco_threshold

# worst paths through the new nets
set paths $reports/eco_threshold_paths.txt
file delete $paths
foreach name {eco_thresh_write eco_config_write eco_table_write_n} {
  report_checks -through [get_nets $name] -path_delay max -corner ss -format full -digits 1 -fields {fanout cap slew} >> $paths
  report_checks -through [get_nets $name] -path_delay min -corner ff -format full -digits 1 -fields {fanout cap slew} >> $paths
}

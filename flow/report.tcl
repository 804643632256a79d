proc report_line {channel text} {
  puts $text
  puts $channel $text
}

proc report_stage {stage} {
  global reports fp
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set summary [open $reports/${stage}_summary.txt w]

  # setup at the slow corner and hold at the fast one, per clock
  foreach {check corner} {max ss min ff} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    foreach group {clk_core clk_noc} {
      set tns 0.0
      set wns ""
      foreach path [find_timing_paths -path_delay $check -corner $corner -path_group $group \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set tns [expr {$tns + $slack}]
        if {$wns eq "" || $slack < $wns} {
          set wns $slack
        }
      }
      if {$wns eq ""} {
        set worst [find_timing_paths -path_delay $check -corner $corner -path_group $group]
        set wns [expr {[llength $worst] > 0 ? [get_property [lindex $worst 0] slack] : "nan"}]
      }
      report_line $summary [format "%s %s %s_wns_ps %.1f %s_tns_ps %.1f (%s)" $stage $group $name $wns $name $tns $corner]
    }
  }
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_hold_ff.rpt

  # area and utilization over the core less the keep-out
  set counts [dict create cells 0 taps 0 fill 0 macros 0]
  set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind cells
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      set kind taps
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      set kind fill
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set core [$block getCoreArea]
  set free [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu) - $fp(keepout_size) * $fp(keepout_size)}]
  set used [expr {[dict get $areas cells] + [dict get $areas macros]}]
  report_line $summary [format "%s instances %d cells %d taps %d macros %d fill %d" $stage \
    [expr {[dict get $counts cells] + [dict get $counts taps] + [dict get $counts macros]}] \
    [dict get $counts cells] [dict get $counts taps] [dict get $counts macros] [dict get $counts fill]]
  report_line $summary [format "%s cell_area_um2 %.1f tap_area_um2 %.1f macro_area_um2 %.1f" $stage \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros]]
  report_line $summary [format "%s utilization_pct %.2f with_taps_pct %.2f" $stage \
    [expr {100.0 * $used / $free}] [expr {100.0 * ($used + [dict get $areas taps]) / $free}]]
  close $summary
}

# overflow from the congestion report of the last global route
proc report_overflow {stage} {
  global reports
  set edges 0
  set overflow 0
  set file [open $reports/${stage}_congestion.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr edges
      incr overflow [expr {$usage - $capacity}]
    }
  }
  close $file
  set summary [open $reports/${stage}_summary.txt a]
  report_line $summary "$stage overflow_gcell_edges $edges overflow_tracks $overflow"
  close $summary
}

proc constant_driven {pin} {
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return 0
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match TIE* $cell]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} $cell]} {
      return 0
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  return 0
}

# Stops the flow on an untimed endpoint, an illegal macro or an unconnected
# supply pin.
proc check_layout {} {
  global fp
  set block [ord::get_db_block]
  set faults [list]

  # endpoints without a setup check, other than those held by tie cells
  set timed [dict create]
  foreach path [find_timing_paths -unconstrained -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[string is double -strict [get_property $path slack]] && [get_property $path slack] < 1e20} {
      dict set timed [get_full_name [get_property $path endpoint]] 1
    }
  }
  set untimed [list]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    if {![dict exists $timed [get_full_name $pin]] && ![constant_driven $pin]} {
      lappend untimed [get_full_name $pin]
    }
  }
  if {[llength $untimed] > 0} {
    lappend faults "[llength $untimed] untimed endpoints: [lrange $untimed 0 4]"
  }

  # macros inside the core, fixed, apart from each other and from the keep-out
  set core [$block getCoreArea]
  set macros [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
    foreach obstruction [$block getObstructions] {
      set keepout [$obstruction getBBox]
      if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] &&
          [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps the keep-out"
      }
    }
  }

  # supplies
  set open [list]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    lappend faults "[llength $open] unconnected supply pins: [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "$net grid: $message"
    }
  }

  if {[llength $faults] > 0} {
    error "layout check: [join $faults {; }]"
  }
  puts "layout check: every endpoint timed, macros legal, supplies connected"
}

proc report_clock_tree {stage} {
  global reports
  report_clock_latency -corner ss -digits 1 > $reports/${stage}_latency_ss.rpt
  report_clock_skew -corner ss -digits 1 > $reports/${stage}_skew_ss.rpt
  report_clock_skew -hold -corner ff -digits 1 > $reports/${stage}_skew_ff.rpt
  foreach name {latency_ss skew_ss} {
    set file [open $reports/${stage}_$name.rpt]
    puts [read $file]
    close $file
  }
}

# router markers and signal wire of a routed stage
proc report_wires {stage} {
  global reports
  set markers 0
  set file [open $reports/${stage}_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  set summary [open $reports/${stage}_summary.txt a]
  report_line $summary [format "%s drc_markers %d wire_um %.0f" $stage $markers \
    [expr {$length / double([[ord::get_db_block] getDefUnits])}]]
  close $summary
}

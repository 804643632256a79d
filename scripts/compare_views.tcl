set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)

# libraries, through the hand-off's own technology set-up
set tech_dir $::env(VIEW_TECH_DIR)
source $::env(VIEW_TECH_SETUP)
foreach library [concat [set cell_libs_$corner] $macro_libs] {
  read_liberty $library
}

# the block flat, or its view in a wrapper
if {$side eq "flat"} {
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(VIEW_TOP)
  read_spef $::env(VIEW_SPEF)
} else {
  read_liberty $::env(VIEW_LIBERTY)
  read_verilog $::env(VIEW_WRAPPER)
  link_design $::env(VIEW_TOP)_wrapper
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# OpenSTA passes no rising edge through a clock gate whose test enable is held
# high, which leaves the gated registers untimed in shift mode. The test enables
# are held low instead, so that each gate passes the clock as in functional mode.
set held [list]
foreach cell_pin $::env(VIEW_GATE_TEST_PINS) {
  lassign [split $cell_pin /] cell port
  foreach instance [get_cells -quiet -filter "ref_name == $cell" *] {
    lappend held [get_pins -of_objects $instance -filter "lib_pin_name == $port"]
  }
}
if {[llength $held] > 0} {
  set_case_analysis 0 $held
}
puts "clock gate test enables held low: [llength $held]"

proc time_ps {value} {
  format %.3f [sta::time_sta_ui $value]
}

# worst arrival at a pin over its data tags, or nothing where none arrives
proc arrival {pin transition side} {
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$worst eq "" || ($side eq "max" ? $time > $worst : $time < $worst)} {
      set worst $time
    }
  }
  $paths finish
  return $worst
}

proc slack {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Worst slack from a port to a clocked check only. A bound without -to also
# ends at pins that case analysis cuts off, which no view can carry.
proc clocked_slack {port transition side} {
  set worst ""
  foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end target_clk] eq "NULL"} {
      continue
    }
    set value [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# An input that drives nothing (tone_data[73]) ends its own paths, which
# OpenSTA then times against zero, so it counts as untimed.
proc has_fanout {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

set bounded [list]
if {[info exists ::env(VIEW_BOUNDED_PORTS)]} {
  foreach port [get_ports $::env(VIEW_BOUNDED_PORTS)] {
    lappend bounded [get_full_name $port]
  }
}

# An input's setup requirement is the latest arrival at the pin that meets
# setup, and its hold requirement the earliest that meets hold, both counted
# from the clock edge at its source and ahead of the SDC's driving cell. They do
# not depend on the input delay, so the wrapper's ports, which have no register
# to take a reference pin from, compare with the block's.
proc report_ports {label} {
  sta::worst_slack_cmd max
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin]} {
      continue
    }
    foreach transition {rise fall} {
      foreach {check side sign} {setup max 1 hold min -1} {
        set time [arrival $pin $transition $side]
        if {$name in $::bounded} {
          set margin [clocked_slack $port $transition $side]
        } else {
          set margin [slack $port slack_${side}_$transition]
        }
        if {$time eq "" || $margin eq "" || ![has_fanout $pin]} {
          puts "$label input $name $check $transition untimed"
        } else {
          puts "$label input $name $check $transition [format %.3f [expr {[sta::time_sta_ui $time] + $sign * $margin}]]"
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach transition {rise fall} {
      foreach {check side} {late max early min} {
        set time [arrival $pin $transition $side]
        puts "$label output $name $check $transition [expr {$time eq "" ? "untimed" : [time_ps $time]}]"
      }
    }
  }
}

report_ports read

# A Liberty check is taken against the view's clock pin, so a bound that ignores
# clock latency can't be carried by it. Those bounds are timed again with the
# latency counted, on both sides, and the ports are compared on that.
if {[info exists ::env(VIEW_LATENCY_SDC)]} {
  source $::env(VIEW_LATENCY_SDC)
  report_ports latency
}

# clock insertion, early and late, of the rising and the falling edge
if {$side eq "flat"} {
  # mean arrival at the rising-edge registers, which is what the view carries
  set sums [dict create]
  foreach pin [sta::all_registers -clock_pins -rise_clock [all_clocks] -edge_triggered] {
    set vertex [lindex [$pin vertices] 0]
    foreach extreme {min max} {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $extreme]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          dict lappend sums [list $clock [expr {$extreme eq "max" ? "late" : "early"}] $edge] $time
        }
        $paths finish
      }
    }
  }
  dict for {key times} $sums {
    lassign $key clock check edge
    puts "clock insertion $clock $check $edge [time_ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [llength $times]"
  }
} else {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 3
  set text [sta::redirect_string_end]
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      set clock $name
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from edge]} {
      set current $edge
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
      puts "clock insertion $clock early $current $early 1"
      puts "clock insertion $clock late $current $late 1"
    }
  }
}

puts "compare_views: $side $corner done"

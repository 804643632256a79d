set design garret_npd
set results $::env(PD_RESULTS)
set reports $::env(PD_REPORTS)
file mkdir $results $reports
set_thread_count $::env(PD_THREADS)
source $::env(PD_TECH_SETUP)
source [file join [file dirname [info script]] config.tcl]
if {[info exists ::env(PD_CONFIG_EXTRA)] && $::env(PD_CONFIG_EXTRA) ne ""} {
  source $::env(PD_CONFIG_EXTRA)
}

# corners
if {![info exists corners]} {
  set corners {SS FF}
}
define_corners {*}[string tolower $corners]
foreach corner $corners {
  foreach lib [concat [set cell_libs_$corner] $macro_libs] {
    read_liberty -corner [string tolower $corner] $lib
  }
}

# design
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(PD_NETLIST)
  link_design $design
}

# constraints
# Each object query is watched while the constraints are read, so that one
# that matches nothing stops the flow instead of leaving a warning. The flow
# leaves scan_en free, so that shift paths are timed and get hold repair;
# sign-off's modes hold it by case analysis.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched [list]
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [format {
      set result [::unchecked_%1$s {*}$args]
      if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend ::unmatched "%1$s $args"
      }
      return $result
    } $query]
  }
  set failed [catch {read_sdc $::env(PD_SDC)} message]
  foreach query $queries {
    rename ::$query ""
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched] > 0} {
    error "constraints match nothing: $::unmatched"
  }
  unset_case_analysis [get_ports scan_en]
}

read_constraints

# wire estimates
source $::env(PD_PLATFORM)/setRC.tcl
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock -layer M5

# options that only some tools take
set cts(tool_options) [list]
set eco(tool_options) [list]
if {$::env(PD_HOOKS) ne ""} {
  source $::env(PD_HOOKS)
}

# cell choice
set dont_use [list]
set file [open $dont_use_file]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name] && [llength [get_lib_cells -quiet */$name]] > 0} {
    lappend dont_use $name
  }
}
close $file
set_dont_use $dont_use

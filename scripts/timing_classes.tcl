set stage $::env(CLASS_STAGE)
set start_db $::env(PD_RESULTS)/$stage.odb
if {![file exists $start_db]} {
  puts stderr "timing classes: no database $start_db"
  exit 1
}
if {$stage ni {floorplan pdn place}} {
  set ::clock_tree_built 1
}
set corners {SS FF}
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow pockets.tcl]

# functional mode, as sign-off times it
set_case_analysis 0 [get_ports scan_en]

# parasitics
set spef $results/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# path classes of the speed grade's timing review, the first match binding:
# name, startpoint pattern, endpoint pattern
set classes {
  {tone ports}                    {^tone_}                           {.}
  {lane 1 far bank clock gates}   {.}                                {^u_hist_l1\.u_bank[23]\.u_gate\.}
  {macro clock gates}             {.}                                {^u_hist(_l[01])?\.u_bank\d\.u_gate\.|^u_norm\.u_acc_b\d_p\d\.u_gate\.}
  {write-back to bank 0}          {.}                                {^u_hist\.u_bank0\.u_mem/}
  {write-back to bank 1}          {.}                                {^u_hist\.u_bank1\.u_mem/}
  {write-back to bank 2}          {.}                                {^u_hist\.u_bank2\.u_mem/}
  {write-back to bank 3}          {.}                                {^u_hist\.u_bank3\.u_mem/}
  {history to sorter}             {^u_hist(_l[01])?\.}               {^u_sort_l[01]\.}
  {seed engine}                   {.}                                {^u_ingress\.(seed_|need_l[01]|carrier_ready)}
  {lane 0 sorter}                 {.}                                {^u_sort_l0\.}
  {lane 1 sorter}                 {.}                                {^u_sort_l1\.}
  {CFAR to gate enables, FIFO full} {^u_cfar\.}                      {^u_cfar\.g_slot\[\d+\]\.u_gate\.|^u_fifo\.g_row\[\d+\]\.u_gate\.|^u_fifo\.full}
  {hopping}                       {^u_hop\.}                         {.}
  {ingress to hopping}            {.}                                {^u_hop\.}
  {combine adder to normalizer}   {.}                                {^u_norm\.}
  {write-back to lane 1 far bank} {.}                                {^u_hist_l1\.u_bank[23]\.u_mem/}
  {history write-back to macros}  {.}                                {^u_hist_l[01]\.u_bank\d\.u_mem/}
  {ingress lanes}                 {^u_ingress\.}                     {^u_ingress\.}
  {history}                       {.}                                {^u_hist(_l[01])?\.}
  {CFAR}                          {.}                                {^u_cfar\.}
  {report FIFO and port}          {.}                                {^u_fifo\.|^u_port\.|^rpt_}
  {other}                         {.}                                {.}
}

set threshold_ps 25
set rows [dict create]
foreach group {clk_core clk_noc} {
  foreach path [find_timing_paths -path_delay max -corner ss -path_group $group \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$group eq "clk_noc"} {
      set class "clk_noc paths"
    } else {
      foreach {name start_pattern end_pattern} $classes {
        if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
          set class $name
          break
        }
      }
    }
    if {![dict exists $rows $class]} {
      dict set rows $class [list 0 0 0 $slack $start $end]
    }
    lassign [dict get $rows $class] count failing close worst worst_start worst_end
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $threshold_ps} {
      incr close
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_start $start
      set worst_end $end
    }
    dict set rows $class [list $count $failing $close $worst $worst_start $worst_end]
  }
}

# Paths from the macros are never the worst into their registers, so they are
# collected from the macros themselves.
set macros [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set count 0
set failing 0
set close 0
set worst ""
foreach path [find_timing_paths -path_delay max -corner ss -from [get_cells $macros] \
                -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  incr count
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $threshold_ps} {
    incr close
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_start [get_full_name [get_property $path startpoint]]
    set worst_end [get_full_name [get_property $path endpoint]]
  }
}
if {$count == 0} {
  error "timing classes: no path from the [llength $macros] macros"
}
dict set rows "macro reads (from the macros)" [list $count $failing $close $worst $worst_start $worst_end]

# The memory derivative's banks each feed both lanes: bits 0 to 127 of the
# update data are lane 0's row, 128 to 255 lane 1's.
foreach macro $macros {
  if {![regexp {^u_hist\.u_bank(\d)\.u_mem$} $macro -> bank]} {
    continue
  }
  foreach lane {0 1} {
    dict set rows "read of bank $bank into lane $lane" [list 0 0 0 "" "" ""]
  }
  foreach path [find_timing_paths -path_delay max -corner ss -from [get_cells $macro] \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {![regexp {^u_hist\.update_data\[(\d+)\]} $end -> bit]} {
      continue
    }
    set name "read of bank $bank into lane [expr {$bit >= 128}]"
    lassign [dict get $rows $name] count failing close worst worst_start worst_end
    set slack [get_property $path slack]
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $threshold_ps} {
      incr close
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_start [get_full_name [get_property $path startpoint]]
      set worst_end $end
    }
    dict set rows $name [list $count $failing $close $worst $worst_start $worst_end]
  }
  foreach lane {0 1} {
    if {[lindex [dict get $rows "read of bank $bank into lane $lane"] 0] == 0} {
      error "timing classes: no path from $macro into lane $lane's update data"
    }
  }
}

# each macro: the clock-gating check at its gate, setup at SS and hold at FF,
# and the worst hold into its input pins at FF
proc worst_slack {delay corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner {*}$args -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}
set macro_rows [list]
foreach name [lsort $macros] {
  set inst [[ord::get_db_block] findInst $name]
  set gate [macro_clock_gate $inst]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set hold [worst_slack min ff -to $inputs]
  if {$gate eq ""} {
    lappend macro_rows [list $name - "" "" $hold]
    continue
  }
  set enable [get_pins "[$gate getName]/ENA"]
  lappend macro_rows [list $name [$gate getName] [worst_slack max ss -to $enable] [worst_slack min ff -to $enable] $hold]
}

set report [open $::env(CLASS_REPORT) w]
puts $report "# setup at SS by path class, stage $stage, parasitics $parasitics"
puts $report [format "%-34s %9s %8s %8s %10s  %s" class endpoints failing "<${threshold_ps}ps" worst_ps "worst path"]
foreach class [lsort [dict keys $rows]] {
  lassign [dict get $rows $class] count failing close worst worst_start worst_end
  puts $report [format "%-34s %9d %8d %8d %10.1f  %s -> %s" $class $count $failing $close $worst $worst_start $worst_end]
}

puts $report ""
puts $report "# each macro: clock-gating check at its gate (setup SS, hold FF) and hold into its inputs (FF)"
puts $report [format "%-28s %14s %14s %14s  %s" macro gate_setup_ps gate_hold_ps input_hold_ps "worst gate setup path"]
foreach row $macro_rows {
  lassign $row name gate setup hold input_hold
  set show [list]
  foreach value [list $setup $hold $input_hold] {
    lappend show [expr {$value eq "" ? "-" : [format %.1f [lindex $value 0]]}]
  }
  puts $report [format "%-28s %14s %14s %14s  %s" $name {*}$show \
    [expr {$setup eq "" ? "no gate" : "[lindex $setup 1] -> [lindex $setup 2]"}]]
}
close $report

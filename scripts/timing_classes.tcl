set stage $::env(CLASS_STAGE)
set start_db $::env(PD_RESULTS)/$stage.odb
if {![file exists $start_db]} {
  puts stderr "timing classes: no database $start_db"
  exit 1
}
if {$stage ni {floorplan pdn place}} {
  set ::clock_tree_built 1
}
set corners SS
source [file join [file dirname [info script]] .. flow setup.tcl]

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
  {history to sorter}             {^u_hist_l[01]\.}                  {^u_sort_l[01]\.}
  {lane 0 sorter}                 {.}                                {^u_sort_l0\.}
  {lane 1 sorter}                 {.}                                {^u_sort_l1\.}
  {CFAR to gate enables, FIFO full} {^u_cfar\.}                      {^u_cfar\.g_slot\[\d+\]\.u_gate\.|^u_fifo\.g_row\[\d+\]\.u_gate\.|^u_fifo\.full}
  {hopping}                       {^u_hop\.}                         {.}
  {ingress to hopping}            {.}                                {^u_hop\.}
  {combine adder to normalizer}   {.}                                {^u_norm\.}
  {write-back to lane 1 far bank} {.}                                {^u_hist_l1\.u_bank[23]\.u_mem/}
  {history write-back to macros}  {.}                                {^u_hist_l[01]\.u_bank\d\.u_mem/}
  {ingress lanes}                 {^u_ingress\.}                     {^u_ingress\.}
  {history}                       {.}                                {^u_hist_l[01]\.}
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

set report [open $::env(CLASS_REPORT) w]
puts $report "# setup at SS by path class, stage $stage, parasitics $parasitics"
puts $report [format "%-34s %9s %8s %8s %10s  %s" class endpoints failing "<${threshold_ps}ps" worst_ps "worst path"]
foreach class [lsort [dict keys $rows]] {
  lassign [dict get $rows $class] count failing close worst worst_start worst_end
  puts $report [format "%-34s %9d %8d %8d %10.1f  %s -> %s" $class $count $failing $close $worst $worst_start $worst_end]
}
close $report

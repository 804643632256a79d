proc is_plain_flop {name} {
  foreach pattern $::scan(plain_flops) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The swap keeps the instance name, so registers still match the RTL.
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept [list]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    if {[is_plain_flop $name]} {
      lappend kept $name
      continue
    }
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] left plain: $kept"
  set others [list]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![is_plain_flop [$inst getName]]} {
      lappend others "[$inst getName] ($master)"
    }
  }
  if {[llength $others] > 0} {
    error "scan: registers without a scan twin: $others"
  }
}

# clock port behind buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [output_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# first stage of a synchronizer: its data comes from a register of the other clock
proc is_first_stage {inst port} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [output_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set clock [$source findITerm CLK]
    if {$clock ne "NULL" && [regexp {^(DFF|SDF)} [[$source getMaster] getName]]} {
      return [expr {[clock_port $clock] ne $port}]
    }
    if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Splits {x y item} triples into count groups of near-equal size: columns by x,
# then rows by y within each column.
proc cluster_by_location {points count aspect} {
  set columns [expr {max(1, min($count, round(sqrt($count * $aspect))))}]
  set sorted [lsort -real -index 0 $points]
  set total [llength $sorted]
  set groups [list]
  set start 0
  set made 0
  for {set column 0} {$column < $columns} {incr column} {
    set column_groups [expr {($count - $made) / ($columns - $column)}]
    set end [expr {$start + round(($total - $start) * $column_groups / double($count - $made))}]
    set slice [lsort -real -index 1 [lrange $sorted $start [expr {$end - 1}]]]
    set first 0
    for {set row 0} {$row < $column_groups} {incr row} {
      set last [expr {round([llength $slice] * ($row + 1) / double($column_groups))}]
      lappend groups [lrange $slice $first [expr {$last - 1}]]
      set first $last
    }
    incr made $column_groups
    set start $end
  }
  return $groups
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# removes cells left driving nothing, such as the ties on the old scan outputs
proc remove_dangling {net} {
  if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [output_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set inputs [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dangling $input
  }
}

proc stitch_scan_chains {block} {
  global scan
  set core [$block getCoreArea]
  set aspect [expr {double([$core dx]) / [$core dy]}]

  # scan flops by clock
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk_core clk_noc}} {
      error "scan: [$inst getName] is clocked from '$port'"
    }
    dict lappend flops $port [concat [centre $inst] [list $inst]]
  }

  # chains by location, core chains first
  set chains [list]
  set core_chains [expr {$scan(chains) - $scan(noc_chains)}]
  foreach {port count} [list clk_core $core_chains clk_noc $scan(noc_chains)] {
    set groups [cluster_by_location [dict get $flops $port] $count $aspect]
    foreach group [lsort -command compare_centres $groups] {
      # up the west half and down the east half, so both ends lie south
      set sorted [lsort -real -index 0 $group]
      set middle [expr {[llength $sorted] / 2}]
      set order [concat [lsort -real -index 1 [lrange $sorted 0 [expr {$middle - 1}]]] \
        [lsort -real -decreasing -index 1 [lrange $sorted $middle end]]]
      set insts [list]
      foreach point $order {
        lappend insts [lindex $point 2]
      }
      lappend chains [list $port $insts]
    }
  }

  # stitch
  set index 0
  foreach chain $chains {
    lassign $chain port insts
    set last [expr {[llength $insts] - 1}]
    while {$last > 0 && [is_first_stage [lindex $insts $last] $port]} {
      set insts [lreplace $insts [expr {$last - 1}] $last [lindex $insts $last] [lindex $insts [expr {$last - 1}]]]
    }
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $insts {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous
      }
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      remove_dangling $old
    }
    $scan_out connect $previous
    puts [format "scan: chain %2d on %s, %d flops, ends at %s" $index $port [llength $insts] [[lindex $insts end] getName]]
    incr index
  }
}

proc compare_centres {a b} {
  set ax 0.0
  set bx 0.0
  foreach point $a {
    set ax [expr {$ax + [lindex $point 0]}]
  }
  foreach point $b {
    set bx [expr {$bx + [lindex $point 0]}]
  }
  return [expr {$ax / [llength $a] < $bx / [llength $b] ? -1 : 1}]
}

# scan_en tree: any net of the tree with too many loads gets a level of
# buffers, clustered by location
proc buffer_scan_enable {block} {
  global scan
  set master [[ord::get_db] findMaster $scan(enable_buffer)]
  set core [$block getCoreArea]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  set pending [list [port_net $block scan_en]]
  set added 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending root]
    set loads [net_loads $root]
    while {[llength $loads] > $scan(enable_fanout)} {
      set points [list]
      foreach iterm $loads {
        lappend points [concat [centre [$iterm getInst]] [list $iterm]]
      }
      set count [expr {int(ceil([llength $loads] / double($scan(enable_fanout))))}]
      set loads [list]
      foreach group [cluster_by_location $points $count $aspect] {
        set name [$block makeNewNetName]
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_$added"]
        set x 0
        set y 0
        foreach point $group {
          lassign $point px py iterm
          $iterm disconnect
          $iterm connect $net
          incr x $px
          incr y $py
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $root
        lappend loads [$buffer findITerm A]
        incr added
      }
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  puts "scan: $added buffers added to the scan_en tree"
}

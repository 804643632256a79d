source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $fp(site)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set keepout_area [expr {$fp(keepout_size) * $fp(keepout_size)}]
set margin $fp(core_margin)
if {[info exists fp(core_width)] && [info exists fp(core_height)]} {
  set core_width $fp(core_width)
  set core_height $fp(core_height)
  if {abs($core_width - [snap $core_width $site_width]) > 1e-6 || abs($core_height - [snap $core_height $row_height]) > 1e-6} {
    error "floorplan: the frozen core $core_width x $core_height um is off the site grid"
  }
} else {
  # die height from (aspect*h - 2m)(h - 2m) = core area
  set core_target [expr {($cell_area + $macro_area) / $fp(utilization) + $keepout_area}]
  set aspect $fp(aspect)
  set quad_b [expr {-2.0 * $margin * ($aspect + 1.0)}]
  set quad_c [expr {4.0 * $margin * $margin - $core_target}]
  set die_height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect * $quad_c)) / (2.0 * $aspect)}]
  set core_height [snap [expr {$die_height - 2.0 * $margin}] $row_height]
  set core_width [snap [expr {$core_target / $core_height}] $site_width]
}
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

initialize_floorplan -site $fp(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PD_PLATFORM)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_avail [expr {$core_width * $core_height - $keepout_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f %%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_avail}]]

# keep-out for the process and thermal monitor
set keepout_x [expr {$fp(keepout_x) * $die_width}]
set keepout_y [expr {$fp(keepout_y) * $die_height}]
set half [expr {$fp(keepout_size) / 2.0}]
set keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
  [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]
lassign $keepout keepout_llx keepout_lly keepout_urx keepout_ury
foreach layer $fp(keepout_layers) {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [um $keepout_llx] [um $keepout_lly] [um $keepout_urx] [um $keepout_ury]
}

# The speed grade also keeps its signal wires off the keep-out on the layers
# above it, so that its abstract stays within release 1.2's obstructions there.
if {[info exists fp(keepout_upper_layers)]} {
  foreach layer $fp(keepout_upper_layers) {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [um $keepout_llx] [um $keepout_lly] [um $keepout_urx] [um $keepout_ury]
  }
}

# history macros in the south band
# where a macro's pins face open rows, the line that bounds its pin channel,
# and the channel, which holds no row
set channel_walls [list]
set channel_cuts [list]
# Each pair puts its pin edges face to face across the channel. R180 and MX
# both flip the macro in y, which brings rd_out to the north end.
proc place_pair {left right x y width channel} {
  place_inst -name [$left getName] -location [list $x $y] -orientation R180 -status FIRM
  place_inst -name [$right getName] -location [list [expr {$x + $width + $channel}] $y] \
    -orientation MX -status FIRM
}

foreach inst [$block getInsts] {
  if {[regexp {^u_hist\.u_bank([0-3])\.u_mem$} [$inst getName] -> bank]} {
    set wide_bank($bank) $inst
  }
}
if {[array size wide_bank] > 0} {
  # The memory derivative's four 256x256 macros, each holding both lanes' rows
  # of one bank. They split round the keep-out: a facing pair of banks 0 and 1
  # at the west core edge, then either bank 2 alone facing the pair's back and
  # bank 3 alone east of the keep-out (lone, or lone_flush with bank 3 at the
  # east core edge), or banks 2 and 3 as a second pair flush with the east
  # core edge (pairs). Every macro keeps its pins clear of the keep-out.
  if {[array size wide_bank] != 4} {
    error "floorplan: expected 4 history macros, found [array size wide_bank]"
  }
  set hist_width [expr {[[$wide_bank(0) getMaster] getWidth] / double($dbu)}]
  set hist_height [expr {[[$wide_bank(0) getMaster] getHeight] / double($dbu)}]
  set band_y $core_lly
  set fp_style $fp(band)
  set pair_channel $fp(hist_channel)
  set pair_width [expr {2.0 * $hist_width + $pair_channel}]
  set west_limit [expr {$keepout_llx - $fp(keepout_clearance)}]
  set east_limit [expr {$keepout_urx + $fp(keepout_clearance)}]
  place_pair $wide_bank(0) $wide_bank(1) $core_llx $band_y $hist_width $pair_channel
  set mouths [list [list [expr {$core_llx + $hist_width}] [expr {$core_llx + $hist_width + $pair_channel}]]]
  switch -- $fp_style {
    lone - lone_flush {
      set lone_channel $fp(hist_lone_channel)
      set lone_west_x [expr {$core_llx + $pair_width + $lone_channel}]
      if {$fp_style eq "lone"} {
        # bank 3 against the keep-out's clearance, its pins facing the rows
        # east of it
        set lone_east_x $east_limit
        set wall_x [expr {$lone_east_x + $hist_width + $lone_channel}]
        set mouth [list [expr {$lone_east_x + $hist_width}] $wall_x]
        set east_orient R180
        set east_rows [expr {$core_urx - $wall_x}]
      } else {
        # bank 3 flush with the east core edge, its pins facing the keep-out
        # column's rows
        set lone_east_x [expr {$core_urx - $hist_width}]
        set wall_x [expr {$lone_east_x - $lone_channel}]
        set mouth [list $wall_x $lone_east_x]
        set east_orient MX
        set east_rows [expr {$wall_x - $east_limit}]
      }
      if {$lone_west_x + $hist_width > $west_limit + 1e-6 || $east_rows < -1e-6} {
        error "floorplan: the lone history macros do not fit beside the keep-out"
      }
      place_inst -name [$wide_bank(2) getName] -location [list $lone_west_x $band_y] -orientation MX -status FIRM
      place_inst -name [$wide_bank(3) getName] -location [list $lone_east_x $band_y] -orientation $east_orient -status FIRM
      # bank 3 faces open rows, so its channel's far side is a wall of its own
      lappend channel_walls [list $wall_x $band_y $wall_x [expr {$band_y + $hist_height}]]
      lappend channel_cuts [list {*}[lsort -real $mouth] $band_y [expr {$band_y + $hist_height}]]
      lappend mouths [list [expr {$lone_west_x - $lone_channel}] $lone_west_x] $mouth
      # Below the keep-out its column is closed on three sides, so logic
      # placed there reaches the rest only across the macros on M6. Those rows
      # can be cut (under), or the column's rows in the band altogether
      # (none), and so can the rows east of bank 3's channel.
      if {[info exists fp(column_rows)] && $fp(column_rows) in {under none}} {
        set column_top [expr {$fp(column_rows) eq "none" ? $band_y + $hist_height : $keepout_lly - $fp(keepout_clearance)}]
        lappend channel_cuts [list $west_limit $east_limit $band_y $column_top]
      }
      if {[info exists fp(east_rows)] && $fp(east_rows) eq "none" && $fp_style eq "lone"} {
        lappend channel_cuts [list $wall_x $core_urx $band_y [expr {$band_y + $hist_height}]]
      }
      puts [format "floorplan: lone banks at x %.3f and %.3f um, %.2f um west of the keep-out, %.2f um of rows beside bank 3" \
        $lone_west_x $lone_east_x [expr {$west_limit - $lone_west_x - $hist_width}] $east_rows]
    }
    pairs {
      set east_channel $fp(hist_east_channel)
      set east_x [expr {$core_urx - 2.0 * $hist_width - $east_channel}]
      if {$core_llx + $pair_width > $west_limit + 1e-6 || $east_x < $east_limit - 1e-6} {
        error "floorplan: the history pairs do not fit beside the keep-out"
      }
      place_pair $wide_bank(2) $wide_bank(3) $east_x $band_y $hist_width $east_channel
      lappend mouths [list [expr {$east_x + $hist_width}] [expr {$east_x + $hist_width + $east_channel}]]
      puts [format "floorplan: east pair at x %.3f um, %.2f um of rows between the west pair and the keep-out" \
        $east_x [expr {$west_limit - $core_llx - $pair_width}]]
    }
    default {
      error "floorplan: fp(band) $fp_style is no band of the 256x256 history"
    }
  }
  set fp_style split
} else {
  set hist_width 0.0
  set hist_height 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^u_hist_l([01])\.u_bank([0-3])\.u_mem$} [$inst getName] -> lane bank]} {
      set hist($lane,$bank) $inst
      set hist_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      set hist_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    }
  }
  if {[array size hist] != 8} {
    error "floorplan: expected 8 history macros, found [array size hist]"
  }
  set pair_width [expr {2.0 * $hist_width + $fp(hist_channel)}]
  set lane_width [expr {2.0 * $pair_width}]

  set east_room [expr {$core_urx - $keepout_urx - $fp(keepout_clearance)}]
  set band_y $core_lly
  if {[info exists fp(band)] && $fp(band) eq "split"} {
    # Lane 0's two pairs and lane 1's bank 0 west of the keep-out, lane 1's bank 1
    # and its pair of banks 2 and 3 east of it, flush with the east core edge.
    # Each lone macro faces the back of its neighbour across a channel of its
    # own (MX puts the pins west, R180 east), so that its spare gap lies toward
    # the keep-out and joins the column of rows around it.
    set fp_style split
    set lane0_x $core_llx
    set lone_west_x [expr {$core_llx + $lane_width + $fp(hist_channel)}]
    set lone_east_x [expr {$core_urx - $pair_width - $fp(hist_channel) - $hist_width}]
    if {$lone_west_x + $hist_width > $keepout_llx - $fp(keepout_clearance) + 1e-6 ||
        $lone_east_x < $keepout_urx + $fp(keepout_clearance) - 1e-6} {
      error "floorplan: the split band does not fit beside the keep-out"
    }
    place_inst -name [$hist(1,0) getName] -location [list $lone_west_x $band_y] -orientation MX -status FIRM
    place_inst -name [$hist(1,1) getName] -location [list $lone_east_x $band_y] -orientation R180 -status FIRM
    place_pair $hist(1,2) $hist(1,3) [expr {$core_urx - $pair_width}] $band_y $hist_width $fp(hist_channel)
    puts [format "floorplan: column of %.2f um between the lone macros, gaps of %.2f and %.2f um beside the keep-out" \
      [expr {$lone_east_x - $lone_west_x - $hist_width}] [expr {$keepout_llx - $lone_west_x - $hist_width}] \
      [expr {$lone_east_x - $keepout_urx}]]

    # pin channels of the band, whose mouths open north at its top
    set mouths [list]
    foreach x [list $core_llx [expr {$core_llx + $pair_width}] [expr {$core_urx - $pair_width}]] {
      lappend mouths [list [expr {$x + $hist_width}] [expr {$x + $hist_width + $fp(hist_channel)}]]
    }
    lappend mouths [list [expr {$lone_west_x - $fp(hist_channel)}] $lone_west_x]
    lappend mouths [list [expr {$lone_east_x + $hist_width}] [expr {$lone_east_x + $hist_width + $fp(hist_channel)}]]
  } elseif {$east_room >= $lane_width} {
    set fp_style east
    set lane1_x [expr {$core_urx - $lane_width}]
    set lane0_x [expr {$keepout_llx - ($lane1_x - $keepout_urx) - $lane_width}]
    place_pair $hist(1,2) $hist(1,3) [expr {$lane1_x + $pair_width}] $band_y $hist_width $fp(hist_channel)
    place_pair $hist(1,0) $hist(1,1) $lane1_x $band_y $hist_width $fp(hist_channel)
  } else {
    # lane 1 straddles the keep-out; its bank-mux and write-back wires cross it on M6 and M7
    set fp_style straddle
    set lane1_x [expr {$keepout_llx - $fp(keepout_clearance) - $pair_width}]
    set lane0_x $core_llx
    place_pair $hist(1,2) $hist(1,3) [expr {$core_urx - $pair_width}] $band_y $hist_width $fp(hist_channel)
    place_pair $hist(1,0) $hist(1,1) $lane1_x $band_y $hist_width $fp(hist_channel)
  }
  set lane0_x [expr {max($core_llx, [snap $lane0_x $site_width])}]
  place_pair $hist(0,0) $hist(0,1) $lane0_x $band_y $hist_width $fp(hist_channel)
  place_pair $hist(0,2) $hist(0,3) [expr {$lane0_x + $pair_width}] $band_y $hist_width $fp(hist_channel)
  puts "floorplan: lane 1 placed $fp_style of the keep-out"
}

# accumulator macros in the north-east corner
foreach inst [$block getInsts] {
  if {[regexp {^u_norm\.u_acc_b([01])_p([01])\.u_mem$} [$inst getName] -> half parity]} {
    set acc($half,$parity) $inst
    set acc_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set acc_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  }
}
if {[array size acc] != 4} {
  error "floorplan: expected 4 accumulator macros, found [array size acc]"
}

# The channel opens south, so rd_out stays at the south end of each pin edge
# (MY and R0) and the read data leaves the channel first.
set acc_pair [expr {2.0 * $acc_width + $fp(acc_channel)}]
set pair_x [list]
if {$fp_style eq "split"} {
  # Above the split band the group stands clear of every history channel's
  # mouth, so that no history channel escapes under it. Its channels then open
  # over lane 1's lone west bank and over the keep-out. With fp(acc_x2) its
  # two pairs stand apart, each over a macro of its own.
  set acc_x [snap [expr {$core_llx + $fp(acc_x)}] $site_width]
  if {[info exists fp(acc_x2)]} {
    set pair_x [list $acc_x [snap [expr {$core_llx + $fp(acc_x2)}] $site_width]]
  } else {
    set pair_x [list $acc_x [expr {$acc_x + $acc_pair}]]
  }
  set spans [lmap x $pair_x {list $x [expr {$x + $acc_pair}]}]
  foreach span $spans {
    foreach mouth $mouths {
      if {[lindex $mouth 0] < [lindex $span 1] && [lindex $mouth 1] > [lindex $span 0]} {
        error "floorplan: the accumulator pair at x [join $span -] um covers the history channel mouth at x [join $mouth -] um"
      }
    }
  }
  if {[info exists fp(acc_x2)]} {
    puts [format "floorplan: accumulator pairs at x %.3f-%.3f and %.3f-%.3f um, channels at x %.3f and %.3f um" \
      {*}[join $spans] [expr {[lindex $pair_x 0] + $acc_width}] [expr {[lindex $pair_x 1] + $acc_width}]]
  } else {
    set span [list $acc_x [expr {$acc_x + 2.0 * $acc_pair}]]
    puts [format "floorplan: accumulator group at x %.3f-%.3f um, channels at x %.3f and %.3f um, %.2f um from the east core edge" \
      {*}$span [expr {$acc_x + $acc_width}] [expr {$acc_x + $acc_pair + $acc_width}] [expr {$core_urx - [lindex $span 1]}]]
  }
} else {
  set acc_x [snap [expr {$core_urx - $fp(acc_east_gap) - 2.0 * $acc_pair}] $site_width]
  set pair_x [list $acc_x [expr {$acc_x + $acc_pair}]]
}
set acc_y [expr {floor(($core_ury - $acc_height) / $fp(macro_pin_pitch)) * $fp(macro_pin_pitch)}]
foreach half {0 1} {
  set x [lindex $pair_x $half]
  place_inst -name [$acc($half,0) getName] -location [list $x $acc_y] -orientation MY -status FIRM
  place_inst -name [$acc($half,1) getName] -location [list [expr {$x + $acc_width + $fp(acc_channel)}] $acc_y] \
    -orientation R0 -status FIRM
}

# placement blockages
# Any gap between macros, the keep-out and the core edge that is too narrow for
# a tapped row holds wires only: the pin channels and the slivers beside the
# keep-out.
set band_top [expr {$band_y + $hist_height}]
create_blockage -region $keepout
set obstacles [concat [list $keepout [list $core_llx $core_lly $core_llx $core_ury] \
  [list $core_urx $core_lly $core_urx $core_ury]] $channel_walls]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set narrow [expr {$fp(min_row_piece) + 2.0 * $fp(macro_halo)}]
foreach west $obstacles {
  lassign $west west_llx west_lly west_urx west_ury
  set nearest ""
  foreach east $obstacles {
    lassign $east east_llx east_lly east_urx east_ury
    if {$east_llx > $west_urx - 0.001 && min($west_ury, $east_ury) > max($west_lly, $east_lly) &&
        ($nearest eq "" || $east_llx < [lindex $nearest 0])} {
      set nearest $east
    }
  }
  if {$nearest ne "" && [lindex $nearest 0] - $west_urx > 0.001 && [lindex $nearest 0] - $west_urx < $narrow} {
    lassign $nearest east_llx east_lly east_urx east_ury
    create_blockage -region [list $west_urx [expr {max($west_lly, $east_lly)}] \
      $east_llx [expr {min($west_ury, $east_ury)}]]
  }
}

# Rows are cut clear of the keep-out, so the rails stop short of its edge
# instead of being broken up by the routing blockage, and out of a pin
# channel that faces open rows.
set cuts [list [list [expr {$keepout_llx - $fp(keepout_clearance)}] [expr {$keepout_lly - $fp(keepout_clearance)}] \
  [expr {$keepout_urx + $fp(keepout_clearance)}] [expr {$keepout_ury + $fp(keepout_clearance)}]]]
foreach channel $channel_cuts {
  lassign $channel x0 x1 y0 y1
  lappend cuts [list $x0 $y0 $x1 $y1]
}
foreach cut $cuts {
  lassign [lmap value $cut {um $value}] cut_llx cut_lly cut_urx cut_ury
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_lly || [$box yMin] >= $cut_ury || [$box xMax] <= $cut_llx || [$box xMin] >= $cut_urx} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set pieces [list [list [$box xMin] [expr {[$box xMin] + ($cut_llx - [$box xMin]) / $step * $step}]] \
      [list [expr {[$box xMax] - ([$box xMax] - $cut_urx) / $step * $step}] [$box xMax]]]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set part 0
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 - $x0 >= [um $fp(min_row_piece)]} {
        odb::dbRow_create $block ${name}_$part $site $x0 $y $orient HORIZONTAL [expr {($x1 - $x0) / $step}] $step
      }
      incr part
    }
  }
}

# pins
proc place_pin_column {names x y0 y1 layer} {
  set count [llength $names]
  set step [expr {($y1 - $y0) / double($count)}]
  set index 0
  foreach name $names {
    set y [expr {$y1 - ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# The speed grade takes every pin's shape and place from release 1.2's DEF.
proc copy_pins {block def_file} {
  set file [open $def_file]
  set text [read $file]
  close $file
  if {![regexp {\nPINS \d+ ;(\n.*?)\nEND PINS} $text -> pins_text]} {
    error "floorplan: no PINS section in $def_file"
  }
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || $units != [$block getDefUnits]} {
    error "floorplan: $def_file has other database units than the design"
  }
  set copied 0
  foreach entry [regexp -all -inline {\n    - [^;]*;} $pins_text] {
    if {[regexp {USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {![regexp {^\s*- (\S+) \+ NET} $entry -> name]
        || ![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+ FIXED \( (-?\d+) (-?\d+) \) N} $entry -> x y]} {
      error "floorplan: unread pin in $def_file: $entry"
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      error "floorplan: $def_file has a pin $name that the design has not"
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus FIRM
    incr copied
  }
  set signals [llength [lsearch -all -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]]
  if {$copied != $signals} {
    error "floorplan: $def_file places $copied pins of the design's $signals"
  }
  puts "floorplan: $copied pins placed as in $def_file"
}

# The compact derivative takes each pin's edge, order and shape from release
# 1.4's level's DEF and sets its place anew on its own outline: a west pin
# keeps its height where it lies at least the pin margin below the north die
# edge, and those above are spread evenly between the highest kept pin and
# that line; the east pins are spread over the edge above the band, and the
# south pins keep their places under the keep-out, which moves with it.
proc reflow_pins {block def_file band_top keepout_x} {
  global fp
  set dbu [$block getDefUnits]
  set tech [ord::get_db_tech]
  set file [open $def_file]
  set text [read $file]
  close $file
  if {![regexp {\nPINS \d+ ;(\n.*?)\nEND PINS} $text -> pins_text]} {
    error "floorplan: no PINS section in $def_file"
  }
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || $units != $dbu} {
    error "floorplan: $def_file has other database units than the design"
  }
  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> old_x0 old_y0 old_x1 old_y1]} {
    error "floorplan: no DIEAREA in $def_file"
  }
  set die [$block getDieArea]
  set new_x1 [$die xMax]
  set new_y1 [$die yMax]
  set top [expr {$new_y1 - round($fp(pin_margin) * $dbu)}]
  set old_keepout_x [expr {round($fp(keepout_x) * ($old_x1 - $old_x0))}]
  set pins [dict create west {} east {} south {}]
  foreach entry [regexp -all -inline {\n    - [^;]*;} $pins_text] {
    if {[regexp {USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {![regexp {^\s*- (\S+) \+ NET} $entry -> name]
        || ![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+ FIXED \( (-?\d+) (-?\d+) \) N} $entry -> x y]} {
      error "floorplan: unread pin in $def_file: $entry"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: $def_file has a pin $name that the design has not"
    }
    set shape [list $layer $x1 $y1 $x2 $y2]
    if {$x + $x1 <= $old_x0} {
      dict lappend pins west [list $name $shape $x $y]
    } elseif {$x + $x2 >= $old_x1} {
      dict lappend pins east [list $name $shape [expr {$new_x1 - ($old_x1 - $x)}] $y]
    } elseif {$y + $y1 <= $old_y0} {
      dict lappend pins south [list $name $shape $x $y]
    } else {
      error "floorplan: pin $name of $def_file is on no west, east or south edge"
    }
  }

  # the track of a horizontal or vertical pin layer nearest a place, or the
  # nearest at or below it
  proc on_track {layer value vertical {below 0}} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set best ""
    foreach track $tracks {
      if {$below && $track > $value} {
        continue
      }
      if {$best eq "" || abs($track - $value) < abs($best - $value)} {
        set best $track
      }
    }
    return $best
  }

  set placed [list]
  # west, north to south
  set west [lsort -integer -decreasing -index 3 [dict get $pins west]]
  set moved [list]
  set kept_top ""
  foreach pin $west {
    if {[lindex $pin 3] > $top} {
      lappend moved $pin
    } elseif {$kept_top eq ""} {
      set kept_top [lindex $pin 3]
    }
  }
  set step [expr {($top - $kept_top) / double([llength $moved])}]
  set index 0
  foreach pin $moved {
    set y [on_track [lindex $pin 1 0] [expr {round($top - $index * $step)}] 0 1]
    lappend placed [list [lindex $pin 0] [lindex $pin 1] [lindex $pin 2] $y]
    puts "floorplan: west pin [lindex $pin 0] moves from y [expr {[lindex $pin 3] / double($dbu)}] to [expr {$y / double($dbu)}] um"
    incr index
  }
  foreach pin [lrange $west [llength $moved] end] {
    lappend placed $pin
  }
  # east, north to south over the edge above the band
  set east [lsort -integer -decreasing -index 3 [dict get $pins east]]
  set bottom [expr {round(($band_top + $fp(pin_margin)) * $dbu)}]
  set step [expr {($top - $bottom) / double([llength $east])}]
  set index 0
  foreach pin $east {
    set y [on_track [lindex $pin 1 0] [expr {round($top - ($index + 0.5) * $step)}] 0]
    lappend placed [list [lindex $pin 0] [lindex $pin 1] [lindex $pin 2] $y]
    incr index
  }
  puts [format "floorplan: %d east pins at a pitch of %.3f um" [llength $east] [expr {$step / double($dbu)}]]
  # south, with the keep-out, by whole tracks
  set shift ""
  foreach pin [dict get $pins south] {
    set layer [lindex $pin 1 0]
    if {$shift eq ""} {
      set shift [expr {[on_track $layer [expr {[lindex $pin 2] + round($keepout_x * $dbu) - $old_keepout_x}] 1] - [lindex $pin 2]}]
    }
    lappend placed [list [lindex $pin 0] [lindex $pin 1] [expr {[lindex $pin 2] + $shift}] [lindex $pin 3]]
  }
  puts [format "floorplan: south pins move by %.3f um with the keep-out" [expr {$shift / double($dbu)}]]

  foreach pin $placed {
    lassign $pin name shape x y
    lassign $shape layer x1 y1 x2 y2
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus FIRM
  }
  set signals [llength [lsearch -all -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]]
  if {[llength $placed] != $signals} {
    error "floorplan: $def_file places [llength $placed] pins of the design's $signals"
  }
  puts "floorplan: [llength $placed] pins set by edge and order from $def_file"
}

if {[info exists fp(pins)] && $fp(pins) eq "reflow"} {
  reflow_pins $block $::env(PD_PIN_DEF) $band_top $keepout_x
} elseif {[info exists ::env(PD_PIN_DEF)] && $::env(PD_PIN_DEF) ne ""} {
  copy_pins $block $::env(PD_PIN_DEF)
} else {
  # west: tone stream (tag, lane 0, lane 1) with the core clock and reset at mid height
  set tone [concat tone_valid [bus_bits tone_data 79 64] [bus_bits tone_data 31 0] [bus_bits tone_data 63 32]]
  set middle [expr {[llength $tone] / 2}]
  set west [concat [lrange $tone 0 [expr {$middle - 1}]] clk_core rst_core_n [lrange $tone $middle end]]
  place_pin_column $west 0 $fp(pin_margin) [expr {$die_height - $fp(pin_margin)}] $fp(pin_layer_h)

  # east: report port above the band, with the NoC clock and reset at mid height
  set report [concat rpt_valid rpt_ready [bus_bits rpt_data 63 0]]
  set middle [expr {[llength $report] / 2}]
  set east [concat [lrange $report 0 [expr {$middle - 1}]] clk_noc rst_noc_n [lrange $report $middle end]]
  place_pin_column $east $die_width [expr {$band_top + $fp(pin_margin)}] \
    [expr {$die_height - $fp(pin_margin)}] $fp(pin_layer_h)

  # south: scan pins under the keep-out, between the macro pairs
  set south [list scan_en scan_mode]
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set step [expr {$fp(keepout_size) / double([llength $south])}]
  set index 0
  foreach name $south {
    set x [expr {$keepout_llx + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $fp(pin_layer_v) -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

# scan flops
swap_scan_flops $block

# taps and rows
tapcell -distance $fp(tap_distance) \
  -tapcell_master $fp(tap_cell) -endcap_master $fp(tap_cell) \
  -halo_width_x $fp(macro_halo) -halo_width_y $fp(macro_halo) \
  -row_min_width $fp(min_row_piece)

# clock pockets
# A macro's clock pin lies at the closed end of its pin channel, far from any
# row. A few short rows there, each with its own tap, give the macro's last
# clock buffer a place beside the pin. The channel's blockage is soft over the
# pocket, so that fixed cells may stand there while placement keeps away.
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}
set macro_boxes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list $inst [$inst getBBox]]
  }
}
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set halo_dbu [um $fp(macro_halo)]
set pockets [dict create]
set other_boxes [lmap wall $channel_walls {lmap value $wall {um $value}}]
foreach entry $macro_boxes {
  set macro_box [lindex $entry 1]
  lappend other_boxes [list [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]]
}
foreach entry $macro_boxes {
  lassign $entry inst box
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set west_side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
  set channel ""
  foreach other $other_boxes {
    lassign $other other_llx other_lly other_urx other_ury
    if {$other_ury <= [$box yMin] || $other_lly >= [$box yMax]} {
      continue
    }
    if {$west_side && $other_urx <= [$box xMin]} {
      set gap [list $other_urx [$box xMin]]
    } elseif {!$west_side && $other_llx >= [$box xMax]} {
      set gap [list [$box xMax] $other_llx]
    } else {
      continue
    }
    if {$channel eq "" || [lindex $gap 1] - [lindex $gap 0] < [lindex $channel 1] - [lindex $channel 0]} {
      set channel $gap
    }
  }
  if {$channel eq "" || [lindex $channel 1] - [lindex $channel 0] >= [um $narrow]} {
    error "floorplan: no pin channel beside the clock pin of [$inst getName]"
  }
  lassign $channel channel_x0 channel_x1
  set x0 [expr {(($channel_x0 + $halo_dbu + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set x1 [expr {(($channel_x1 - $halo_dbu) / $site_dbu) * $site_dbu}]
  set core_y0 [$core yMin]
  set pin_row [expr {($pin_y - $core_y0) / $row_dbu}]
  set rows [list]
  for {set index [expr {$pin_row - $fp(clock_pocket_rows) / 2}]} \
      {$index <= $pin_row + $fp(clock_pocket_rows) / 2} {incr index} {
    set y [expr {$core_y0 + $index * $row_dbu}]
    if {$y >= max([$box yMin], $core_y0) && $y + $row_dbu <= min([$box yMax], [$core yMax])} {
      lappend rows $y
    }
  }
  dict set pockets [list $x0 $x1] $rows
}
set pocket_count 0
dict for {span rows} $pockets {
  lassign $span x0 x1
  set y0 [tcl::mathfunc::min {*}$rows]
  set y1 [expr {[tcl::mathfunc::max {*}$rows] + $row_dbu}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set keep [list]
    if {[$box yMin] < $y0} {
      lappend keep [list [$box xMin] [$box yMin] [$box xMax] $y0]
    }
    if {[$box yMax] > $y1} {
      lappend keep [list [$box xMin] $y1 [$box xMax] [$box yMax]]
    }
    set pocket_box [list [$box xMin] $y0 [$box xMax] $y1]
    odb::dbBlockage_destroy $blockage
    foreach rect $keep {
      create_blockage -region [lmap value $rect {expr {$value / double($dbu)}}]
    }
    create_blockage -soft -region [lmap value $pocket_box {expr {$value / double($dbu)}}]
  }
  foreach y $rows {
    # a pocket row takes the orientation of the core row at its height, or
    # where none is left there, of one an even number of rows away
    if {[dict exists $rows_by_y $y]} {
      set model [dict get $rows_by_y $y]
      set orient [$model getOrient]
    } else {
      set model [lindex [dict values $rows_by_y] 0]
      set orient [$model getOrient]
      if {(([[$model getBBox] yMin] - $y) / $row_dbu) % 2 != 0} {
        set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
      }
    }
    set name "POCKET_${pocket_count}"
    set row [odb::dbRow_create $block $name [$model getSite] $x0 $y $orient HORIZONTAL \
      [expr {($x1 - $x0) / $site_dbu}] $site_dbu]
    set tap_x [expr {$x0 + (($x1 - $x0) / 2 / $site_dbu) * $site_dbu}]
    place_inst -name "TAP_POCKET_${pocket_count}" -cell $fp(tap_cell) \
      -location [list [expr {$tap_x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -orientation $orient -status FIXED
    incr pocket_count
  }
}
puts "floorplan: $pocket_count clock pocket rows in [dict size $pockets] channels"

# macro clock gates
# A clock gate that drives a macro's clock pin alone stands in that macro's
# pocket, in the place of the pocket buffer, beside the pin, so that its
# clock and enable arrive there and only the wire to the pin follows it. It
# is fixed before placement, which then places its enable's driver for it.
source [file join [file dirname [info script]] pockets.tcl]
set gate_count 0
foreach entry $macro_boxes {
  set inst [lindex $entry 0]
  set gate [macro_clock_gate $inst]
  if {$gate eq ""} {
    continue
  }
  set width [[$gate getMaster] getWidth]
  if {[info exists cts(pocket_gates)]} {
    foreach size $cts(pocket_gates) {
      set width [expr {max($width, [[[ord::get_db] findMaster $size] getWidth])}]
    }
  }
  lassign [pocket_place $inst $width $cts(pocket_reach)] row x y
  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  puts "floorplan: clock gate [$gate getName] of [$inst getName] in [$row getName] at [$gate getLocation]"
  incr gate_count
}
if {$gate_count > 0} {
  puts "floorplan: $gate_count macro clock gates in their pockets"
}

write_db $results/floorplan.odb
write_def $results/floorplan.def

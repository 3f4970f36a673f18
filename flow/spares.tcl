# Spare cells for later metal-only changes. The scan stage sources this file to create the spare flops before the
# chains are stitched, and the place stage sources it again to create the spare gates beside them.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_dbu {um} {
  return [expr {round($um * $::spare_dbu)}]
}

proc spare_um {dbu} {
  return [expr {$dbu / double($::spare_dbu)}]
}

# FREE SITES
# Spares are placed and locked on legal sites: inside a row, clear of the hard blockages and the fenced regions, and
# clear of every spare placed before. Other cells are still movable and make room for them when legalized.
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}

# Occupied spans of each row height, in dbu along the row.
set spare_taken [dict create]

proc spare_block_box {x0 y0 x1 y1} {
  foreach row $::spare_rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$y0 < $ry1 && $ry0 < $y1 && $x0 < $rx1 && $rx0 < $x1} {
      dict lappend ::spare_taken $ry0 [list $x0 $x1]
    }
  }
}

foreach blockage [$spare_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach region [$spare_block getRegions] {
  foreach box [$region getBoundaries] {
    spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    set box [$inst getBBox]
    spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Each TopMetal1 strap's via stacks block Metal2 to Metal5 along it, and the gcells beside it were where global
# routing overflowed, so spares keep a gcell clear of every strap.
foreach net [$spare_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $pin_strap_layer} {
        set margin [spare_dbu $gcell_pitch]
        spare_block_box [expr {[$wire xMin] - $margin}] [$wire yMin] [expr {[$wire xMax] + $margin}] [$wire yMax]
      }
    }
  }
}

proc spare_clear {row_y x0 x1} {
  if {![dict exists $::spare_taken $row_y]} {
    return 1
  }
  foreach span [dict get $::spare_taken $row_y] {
    lassign $span bx0 bx1
    if {$x0 < $bx1 && $bx0 < $x1} {
      return 0
    }
  }
  return 1
}

# The nearest free spot for a cell of the given width to a point, in dbu. Rows within 40 rows and sites within
# 60 um along each row are tried.
proc spare_spot {x y width} {
  set best {}
  set best_cost 0
  set reach [spare_dbu 60]
  foreach row $::spare_rows {
    lassign $row rx0 ry0 rx1 ry1 orient site
    set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
    if {$dy > 40 * ($ry1 - $ry0) || ($best ne {} && $dy >= $best_cost)} {
      continue
    }
    set start [expr {$rx0 + round(double($x - $width / 2 - $rx0) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      if {$best ne {} && $dy + $step * $site >= $best_cost} {
        break
      }
      foreach sx [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$sx < $rx0 || $sx + $width > $rx1} {
          continue
        }
        set cost [expr {$dy + abs($sx + $width / 2 - $x)}]
        if {$best ne {} && $cost >= $best_cost} {
          continue
        }
        if {[spare_clear $ry0 $sx [expr {$sx + $width}]]} {
          set best [list $sx $ry0 $orient]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq {}} {
    error "spares: no free site near [spare_um $x] [spare_um $y]"
  }
  return $best
}

proc spare_place {inst x y} {
  set master [$inst getMaster]
  lassign [spare_spot $x $y [$master getWidth]] sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus LOCKED
  dict lappend ::spare_taken $sy [list $sx [expr {$sx + [$master getWidth]}]]
}

# GROUP MEMBERS
# Names are spare_GROUP_INDEX, and each group numbers its cells from 0 across both stages.
proc spare_next_index {group} {
  set index 0
  foreach inst [$::spare_block getInsts] {
    if {[regexp "^spare_${group}_(\[0-9\]+)$" [$inst getName]  match number]} {
      set index [expr {max($index, $number + 1)}]
    }
  }
  return $index
}

proc spare_create {group index master x y} {
  set inst [odb::dbInst_create $::spare_block [[ord::get_db] findMaster $master] "spare_${group}_$index"]
  if {$inst eq "NULL"} {
    error "spares: cannot create spare_${group}_$index"
  }
  spare_place $inst $x $y
  return $inst
}

# Each tie cell takes at most tie_fanout_max inputs, and a new one is made beside the group when it is full.
proc spare_tie {group master pins x y} {
  upvar 1 index index
  set output [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  set net NULL
  set loads 0
  set made {}
  foreach pin $pins {
    if {$net eq "NULL" || $loads == $::tie_fanout_max} {
      set tie [spare_create $group $index $master $x $y]
      set net [odb::dbNet_create $::spare_block "spare_${group}_${index}_tie"]
      [$tie findITerm $output] connect $net
      lappend made $tie $net
      incr index
      set loads 0
    }
    $pin connect $net
    incr loads
  }
  foreach {tie net} $made {
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
}

# GROUP PLACES
# Groups beside the logic that later changes most often touch, at the median place of each unit's registers, and a
# staggered grid over the rest of the rows: points on a square lattice of pitch spare_lattice with an even index
# sum, so that every point of the rows lies within spare_lattice um (Manhattan) of one. Points that fall on no row
# move to the nearest free site, and a point with a unit group within half a pitch is left out.
proc spare_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc spare_unit_places {clock_of} {
  set places {}
  foreach {group pattern clock} $::spare_units {
    set xs {}
    set ys {}
    foreach inst [$::spare_block getInsts] {
      if {![string match $pattern [$inst getName]] || ![dict exists $clock_of $inst]
          || [dict get $clock_of $inst] ne $clock} {
        continue
      }
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
      error "spares: no register on $clock matches $pattern"
    }
    lappend places [list $group [spare_median $xs] [spare_median $ys] $clock]
  }
  return $places
}

# The hclk logic is split into halves by height, each with a group at its median, so that every hclk register lies
# within reach of an hclk spare flop.
proc spare_hclk_places {clock_of} {
  set points {}
  dict for {inst clock} $clock_of {
    if {$clock eq "hclk"} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set points [lsort -integer -index 1 $points]
  set places {}
  set count [llength $points]
  for {set part 0} {$part < $::spare_hclk_groups} {incr part} {
    set slice [lrange $points [expr {$part * $count / $::spare_hclk_groups}] \
      [expr {($part + 1) * $count / $::spare_hclk_groups - 1}]]
    lappend places [list hclk$part [spare_median [lmap p $slice {lindex $p 0}]] \
      [spare_median [lmap p $slice {lindex $p 1}]] hclk]
  }
  return $places
}

proc spare_reach {x y places} {
  set nearest -1
  foreach place $places {
    lassign $place name px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc spare_grid_places {places} {
  set pitch [spare_dbu $::spare_lattice]
  set core [$::spare_block getCoreArea]
  set grid {}
  set count 0
  for {set i 0} {$i * $pitch <= [$core dx]} {incr i} {
    for {set j 0} {$j * $pitch <= [$core dy]} {incr j} {
      if {($i + $j) % 2} {
        continue
      }
      set x [expr {[$core xMin] + $i * $pitch}]
      set y [expr {[$core yMin] + $j * $pitch}]
      # A point more than half a pitch from every row serves nothing.
      set near_row 0
      foreach row $::spare_rows {
        lassign $row rx0 ry0 rx1 ry1
        set dx [expr {max(0, $rx0 - $x, $x - $rx1)}]
        set dy [expr {max(0, $ry0 - $y, $y - $ry1)}]
        if {$dx + $dy <= $pitch / 2} {
          set near_row 1
          break
        }
      }
      # A unit group within half a pitch stands in for the point.
      if {$near_row && [spare_reach $x $y $places] > $pitch / 2} {
        lappend grid [list grid$count $x $y clk]
        incr count
      }
    }
  }

  return $grid
}

# SPARE FLOPS
# Scan flops with reset, clocked from the clock's port net and enabled from scan_en, so that the tree builder
# balances them and the stitcher puts them on a chain. D and RESET_B are tied through the group's own tie cells.
set spare_flop_points {clk {} hclk {}}

proc spare_group_flops {place} {
  lassign $place group x y clock
  set clock_net [[$::spare_block findBTerm $clock] getNet]
  set scan_enable_net [[$::spare_block findBTerm $::scan_enable_port] getNet]
  set count [expr {[regexp {^(grid|hclk)} $group] ? $::spare_grid_flops : $::spare_unit_flops}]
  set index [spare_next_index $group]
  set data_pins {}
  set reset_pins {}
  for {set n 0} {$n < $count} {incr n} {
    set flop [spare_create $group $index $::spare_flop $x $y]
    incr index
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $scan_enable_net
    lappend data_pins [$flop findITerm D]
    lappend reset_pins [$flop findITerm RESET_B]
    set box [$flop getBBox]
    dict lappend ::spare_flop_points $clock \
      [list $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  spare_tie $group sg13g2_tielo $data_pins $x $y
  spare_tie $group sg13g2_tiehi $reset_pins $x $y
  return $count
}

# Groups land on the nearest free site, which can lie far from their point beside an SRAM or a fenced band. While a
# sample is out of reach of the flops as placed, the farthest one gets a group of its own: on clk over every third
# row every 10 um, and on hclk at every hclk register.
proc spare_cover {clock samples prefix} {
  set reach [spare_dbu $::spare_cover_reach]
  set distances {}
  foreach sample $samples {
    lassign $sample x y
    lappend distances [spare_reach $x $y [dict get $::spare_flop_points $clock]]
  }
  set added 0
  set next 0
  while {[llength $samples]} {
    set worst 0
    set worst_index -1
    set index 0
    foreach distance $distances {
      if {$distance > $worst} {
        set worst $distance
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $reach} {
      break
    }
    lassign [lindex $samples $worst_index] x y
    while {[spare_next_index $prefix$next] > 0} {
      incr next
    }
    set before [llength [dict get $::spare_flop_points $clock]]
    spare_group_flops [list $prefix$next $x $y $clock]
    set new_points [lrange [dict get $::spare_flop_points $clock] $before end]
    set index 0
    foreach sample $samples distance $distances {
      lassign $sample sx sy
      lset distances $index [expr {min($distance, [spare_reach $sx $sy $new_points])}]
      incr index
    }
    incr added
  }
  return $added
}

proc spare_flops {clock_of} {
  set places [concat [spare_unit_places $clock_of] [spare_hclk_places $clock_of]]
  set places [concat $places [spare_grid_places $places]]
  set created 0
  foreach place $places {
    incr created [spare_group_flops $place]
  }

  set core [$::spare_block getCoreArea]
  set samples {}
  foreach row $::spare_rows {
    lassign $row rx0 ry0 rx1 ry1
    if {(($ry0 - [$core yMin]) / ($ry1 - $ry0)) % 3} {
      continue
    }
    for {set x $rx0} {$x <= $rx1} {incr x [spare_dbu 10]} {
      lappend samples [list $x [expr {($ry0 + $ry1) / 2}]]
    }
  }
  set added_clk [spare_cover clk $samples grid]
  set samples {}
  dict for {inst clock} $clock_of {
    if {$clock eq "hclk"} {
      set box [$inst getBBox]
      lappend samples [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set added_hclk [spare_cover hclk $samples hclk]
  global_connect
  puts "spares: $created spare flops in [llength $places] groups, then $added_clk clk and $added_hclk hclk groups\
    for reach"
}

# SPARE GATES
# Each group's gates go around its flops. Every input is tied low through the group's tie cells, outputs stay open,
# and gates and ties are dont_touch so that repair never sizes, buffers or removes them.
proc spare_gates {} {
  set centres {}
  foreach inst [$::spare_block getInsts] {
    if {[regexp {^spare_([a-z]+[0-9]*)_[0-9]+$} [$inst getName] match group]
        && [[$inst getMaster] getName] eq $::spare_flop} {
      set box [$inst getBBox]
      dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set gates 0
  dict for {group points} $centres {
    set x [expr {round([::tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]
    set index [spare_next_index $group]
    set inputs {}
    set made {}
    set mix [expr {[string match grid* $group] ? $::spare_grid_gates : $::spare_unit_gates}]
    foreach {master count} $mix {
      for {set n 0} {$n < $count} {incr n} {
        set gate [spare_create $group $index $master $x $y]
        lappend made $gate
        incr index
        incr gates
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
    spare_tie $group sg13g2_tielo $inputs $x $y
    foreach gate $made {
      $gate setDoNotTouch 1
    }
  }
  global_connect
  puts "spares: $gates spare gates in [dict size $centres] groups"
  spare_guards
}

# PIN GUARDS
# A Metal2 wire of another net that runs over every via place of a spare's pin leaves that spare out of reach of a
# metal-only change, as for 99 spares of layout L4. Guards are Metal2 obstructions inside a spare, owned by it:
# - an open output gets one over the whole height of the cell on the free track with the longest stretch of its pin,
#   and a change that takes the spare removes that spare's guards first;
# - a tied pin whose via places all lie under one track, so that one wire can take them all, gets one on that track
#   from the cell edge to the first tied pin on it, on the side with more room, so that no wire passes there while
#   the tie net keeps the other side.
proc spare_guard_pins {inst} {
  if {[[$inst getMaster] getName] eq $::spare_flop} {
    return [list [$inst findITerm D] [$inst findITerm RESET_B]]
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Placed pin shapes as {x0 y0 x1 y1}, all of them or only those that a via lands on.
proc spare_pin_shapes {iterm {landing 0}} {
  lassign [lmap size $::spare_guard_pad {spare_dbu $size}] narrow wide
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    set dx [$rect dx]
    set dy [$rect dy]
    if {!$landing || (min($dx, $dy) >= $narrow && max($dx, $dy) >= $wide)} {
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# The lowest and highest edge of the shapes under the track at x, or {} where none lies under it.
proc spare_track_span {shapes x half} {
  set span {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x + $half > $x0 && $x - $half < $x1} {
      if {$span eq {}} {
        set span [list $y0 $y1]
      } else {
        set span [list [expr {min([lindex $span 0], $y0)}] [expr {max([lindex $span 1], $y1)}]]
      }
    }
  }
  return $span
}

proc spare_guards {} {
  set layer [[$::spare_block getTech] findLayer $::spare_guard_layer]
  set tracks [[$::spare_block findTrackGrid $layer] getGridX]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set half [expr {[$layer getWidth] / 2}]
  set reach [expr {$half + [spare_dbu [lindex $::spare_guard_pad 0]] / 2}]
  set gap [spare_dbu $::spare_guard_gap]
  set guards 0
  foreach inst [$::spare_block getInsts] {
    if {![regexp {^spare_[a-z]+[0-9]*_[0-9]+$} [$inst getName]]
        || [regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set tied {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend tied {*}[spare_pin_shapes $iterm]
      }
    }

    # Tracks inside the cell and over the via places
    set spans {}
    foreach iterm [spare_guard_pins $inst] {
      set shapes [spare_pin_shapes $iterm 1]
      if {![llength $shapes]} {
        continue
      }
      set x0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 0}]]
      set x1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 2}]]
      set over {}
      for {set x [expr {$first + max(0, ($x0 - $half - $first) / $pitch) * $pitch}]} {$x - $half < $x1} \
          {incr x $pitch} {
        if {$x - $half >= [$cell xMin] && $x + $half <= [$cell xMax]} {
          set span [spare_track_span $shapes $x $half]
          if {$span ne {}} {
            dict set over $x [expr {[lindex $span 1] - [lindex $span 0]}]
          }
        }
      }

      # Open output
      if {[$iterm getNet] eq "NULL"} {
        set best {}
        dict for {x length} $over {
          if {[spare_track_span $tied $x $half] eq {} && ($best eq {} || $length > [dict get $over $best])} {
            set best $x
          }
        }
        if {$best ne {}} {
          dict set spans $best [list [$cell yMin] [$cell yMax]]
          continue
        }
      }

      # Pin under one track
      foreach x [dict keys $over] {
        if {$x - $reach <= $x0 && $x1 <= $x + $reach && ![dict exists $spans $x]} {
          lassign [spare_track_span $tied $x $half] low high
          if {$low - [$cell yMin] >= [$cell yMax] - $high} {
            dict set spans $x [list [$cell yMin] [expr {$low - $gap}]]
          } else {
            dict set spans $x [list [expr {$high + $gap}] [$cell yMax]]
          }
        }
      }
    }

    dict for {x span} $spans {
      lassign $span y0 y1
      if {$y1 > $y0} {
        odb::dbObstruction_create $::spare_block $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 $inst
        incr guards
      }
    }
  }
  puts "spares: $guards $::spare_guard_layer guards"
}

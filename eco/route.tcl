source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/report.tcl
set_thread_count $place_threads

# PATCHED LAYOUT
set patched_def $::env(ECO_ROUTE_DEF)
set top_layer $::env(ECO_ROUTE_TOP_LAYER)
set violations_file $::env(ECO_ROUTE_REPORT)
read_abstracts
read_def $patched_def
set block [ord::get_db_block]
if {[[[ord::get_db] getTech] findLayer $top_layer] eq "NULL"} {
  error "no layer $top_layer"
}

# CHANGED NETS
set changed [dict create]
set channel [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $channel] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in $patched_def"
  }
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} {
    error "net $name is a supply or special net"
  }
  dict set changed [$net getName] $net
}
close $channel
if {[dict size $changed] == 0} {
  error "no nets listed in $::env(ECO_ROUTE_NETS)"
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# SPARE GUARDS
# The flow keeps a Metal2 guard over the pins of each spare until a change takes it. The guards of every cell that a
# changed net reaches go, so that the router can land on its pins.
set taken {}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    lappend taken [[$iterm getInst] getName]
  }
}
set guards_removed 0
foreach obstruction [$block getObstructions] {
  set owner [$obstruction getInstance]
  if {$owner ne "NULL" && [$owner getName] in $taken} {
    odb::dbObstruction_destroy $obstruction
    incr guards_removed
  }
}
puts "spare guards removed: $guards_removed"

proc instance_list {block} {
  set items {}
  foreach inst [$block getInsts] {
    lappend items [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
  }
  return $items
}
set instances_before [instance_list $block]

# HELD NETS
# The router moves regular wires of other nets to make room, whatever their wire type, but never a special net.
# So every other net becomes special, with a special box for each of its wire shapes, patches and vias. Its regular
# wire is detached, not destroyed, and goes back on the net after the route, so the held nets leave unchanged.
# A special box has no non-default rule, so each clock wire under the rule gets a second box, grown by the rule's
# extra spacing. Taper wires at the pins keep the normal spacing.
proc hold_nets {block changed regular} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getName] in $regular} {
      continue
    }
    $net setSpecial
    set wire [$net getWire]
    lappend held $net $wire
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        set path_rule [$path cget -rule]
        while {[$paths getNextShape $path_shape]} {
          set item [$path_shape cget -shape]
          if {$path_rule eq "NULL" || [$item isVia]} {
            continue
          }
          set layer [$item getTechLayer]
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule eq "NULL"} {
            continue
          }
          set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
          if {$extra > 0} {
            odb::dbSBox_create $swire $layer [expr {[$item xMin] - $extra}] [expr {[$item yMin] - $extra}] \
              [expr {[$item xMax] + $extra}] [expr {[$item yMax] + $extra}] NONE
          }
        }
      }
    }
    $wire detach
  }
  return $held
}

proc release_nets {held} {
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
}

proc wire_shapes {net} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set items {}
  if {[$net getWire] ne "NULL"} {
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      lappend items [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  return $items
}

# LAYERS
# The tracks are the flow's own and come with the DEF. The changed nets keep to the flow's lowest layer and the top
# layer given.
set bottom_layer [lindex [split $signal_layers -] 0]
set_routing_layers -signal $bottom_layer-$top_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# No antenna repair, which would add cells. The changed nets are marked dont_touch so that no step of the route
# buffers them or adds diodes; the antenna check reports what is left.
set start [clock milliseconds]
global_route -verbose
set_dont_touch [dict keys $changed]

# Each round is judged by the router's check with every net regular again, as the splice will give it. Beside
# special wires the router can miss a way into a pin that off-track metal of the flow's route reaches. The held
# nets near each marker therefore route as regular wires in the next round, with a copy of each wire kept on a
# spare net. One that the router moves gets its copy back and stays special from then on.
set marker_reach 1.0                      ;# um
set route_rounds 3
set dbu [$block getDbUnitsPerMicron]
set regular [dict create]
set pinned {}
set copies 0
for {set round 1} {1} {incr round} {
  set hold_start [clock milliseconds]
  set held [hold_nets $block $changed [dict keys $regular]]
  puts "eco route: round $round, [expr {[llength $held] / 2}] nets held as special wires in\
    [expr {([clock milliseconds] - $hold_start) / 1000.0}] s, [dict size $regular] as regular wires"
  detailed_route -output_drc $violations_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1
  release_nets $held

  dict for {name saved} $regular {
    lassign $saved keeper copy items
    set net [$block findNet $name]
    if {[wire_shapes $net] ne $items} {
      odb::dbWire_destroy [$net getWire]
      $copy attach $net
      lappend pinned $name
      puts "eco route: round $round moved held net $name, which gets its wire back"
    }
    odb::dbNet_destroy $keeper
  }
  set regular [dict create]

  detailed_route -check_only -output_drc $violations_file
  set channel [open $violations_file]
  set markers [regexp -all -inline -line {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $channel]]
  close $channel
  puts "eco route: round $round, [expr {[llength $markers] / 5}] markers"
  if {[llength $markers] == 0 || $round == $route_rounds} {
    break
  }

  set reach [expr {$marker_reach * $dbu}]
  set areas {}
  foreach {match x0 y0 x1 y1} $markers {
    lappend areas [expr {$x0 * $dbu - $reach}] [expr {$y0 * $dbu - $reach}] \
      [expr {$x1 * $dbu + $reach}] [expr {$y1 * $dbu + $reach}]
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed $name] || $name in $pinned} {
      continue
    }
    set box [[$net getWire] getBBox]
    set near 0
    foreach {ax0 ay0 ax1 ay1} $areas {
      if {[$box xMax] >= $ax0 && [$box xMin] <= $ax1 && [$box yMax] >= $ay0 && [$box yMin] <= $ay1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set items [wire_shapes $net]
    set near 0
    foreach {x0 y0 x1 y1} $items {
      foreach {ax0 ay0 ax1 ay1} $areas {
        if {$x1 >= $ax0 && $x0 <= $ax1 && $y1 >= $ay0 && $y0 <= $ay1} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      set keeper [odb::dbNet_create $block eco_route_copy_[incr copies]]
      set copy [odb::dbWire_create $keeper]
      $copy append [$net getWire]
      $copy detach
      dict set regular $name [list $keeper $copy $items]
    }
  }
  if {[dict size $regular] == 0} {
    break
  }
  puts "eco route: held as regular wires in round [expr {$round + 1}]: [dict keys $regular]"
}
puts "eco route: routed in [expr {([clock milliseconds] - $start) / 1000.0}] s"
check_antennas

# CHECKS
if {[instance_list $block] ne $instances_before} {
  error "the route added, moved or changed instances"
}
set unrouted {}
set single_pin {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    # A tie cell whose every load the mapping took keeps its output on a net of one pin, with no wire.
    lappend single_pin $name
  } elseif {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
unset_dont_touch [dict keys $changed]

write_def $::env(ECO_ROUTE_OUT)
puts "eco route: [router_violations $violations_file] router violations, [llength $unrouted] nets unrouted $unrouted,\
  [llength $single_pin] nets of one pin $single_pin"
if {[llength $unrouted] > 0} {
  error "eco route: nets left unrouted: $unrouted"
}

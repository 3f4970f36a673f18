source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/report.tcl

# The routed database is timed on its own extraction, as the route stage left it, with both corners loaded.
set ::clock_tree_built 1
load_stage 6_route {slow fast}
set_propagated_clock [all_clocks]
set_thread_count $place_threads
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/6_route.spef
}
report_stage 6_eco_before

# CELLS AND NETS BEFORE REPAIR
# A net is rerouted when its pins change: a cell added, removed, resized or moved on it.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set before [$net getName] [net_pins $net]
  }
}
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged [$inst getName]
  }
}

# FREE RESET LOADS FOR THE SPARE FLOPS
# A spare flop that replaces a register with a reset joins the reset tree of its clock. Where a net of that tree
# comes within spare_distance of a spare flop group but every such net already has the kit's 8 loads, the nearest
# one is split: a buffer takes the half of its loads nearest the group, so both nets keep free loads.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_of_pin {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[[$inst getMaster] getName] in $::clock_gate_cells ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

set reach [expr {round($spare_distance * [$block getDbUnitsPerMicron])}]
set reset_nets {clk {} hclk {}}
set spare_groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_map] && [[$inst getMaster] getName] ne $spare_flop} {
    continue
  }
  set clock [clock_of_pin [$inst findITerm CLK]]
  if {$clock ni {clk hclk}} {
    continue
  }
  if {[regexp {^spare_([a-z]+[0-9]*)_[0-9]+$} [$inst getName] match group]} {
    dict lappend spare_groups "$group $clock" [inst_centre $inst]
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  dict set reset_nets $clock $net 1
}

# Only the tree behind most of a clock's reset pins counts, found by climbing each net through its buffers.
proc reset_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

foreach clock {clk hclk} {
  set roots {}
  foreach net [dict keys [dict get $reset_nets $clock]] {
    dict lappend roots [reset_root $net] $net
  }
  set largest {}
  dict for {root nets} $roots {
    # Registers without a reset have RESET_B held high by a tie cell, through a buffer tree of its own.
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength $nets] > [llength $largest]} {
      set largest $nets
    }
  }
  dict set reset_nets $clock [dict create {*}[concat {*}[lmap net $largest {list $net 1}]]]
}

proc net_load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set reset_taps 0
dict for {key points} $spare_groups {
  lassign $key group clock
  set x [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  set nearest_full NULL
  set nearest_full_distance 0
  set free_near 0
  foreach net [dict keys [dict get $reset_nets $clock]] {
    set distance -1
    foreach iterm [$net getITerms] {
      lassign [inst_centre [$iterm getInst]] px py
      set gap [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < 0 || $gap < $distance} {
        set distance $gap
      }
    }
    if {$distance < 0 || $distance > $reach} {
      continue
    }
    if {[llength [net_load_pins $net]] < 8} {
      set free_near 1
      break
    }
    if {$nearest_full eq "NULL" || $distance < $nearest_full_distance} {
      set nearest_full $net
      set nearest_full_distance $distance
    }
  }
  if {$free_near || $nearest_full eq "NULL"} {
    continue
  }
  set by_distance {}
  foreach iterm [net_load_pins $nearest_full] {
    lassign [inst_centre [$iterm getInst]] px py
    lappend by_distance [list [expr {abs($px - $x) + abs($py - $y)}] $iterm]
  }
  set moved [lmap item [lrange [lsort -integer -index 0 $by_distance] 0 3] {lindex $item 1}]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $reset_tap_buffer] reset_tap_$group]
  set tap_net [odb::dbNet_create $block reset_tap_${group}_loads]
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [inst_centre [$iterm getInst]] px py
    incr sum_x $px
    incr sum_y $py
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $nearest_full
  [$tap findITerm X] connect $tap_net
  $tap setLocation [expr {$sum_x / 4}] [expr {$sum_y / 4}]
  $tap setPlacementStatus PLACED
  puts "eco: reset tap for spare group $group ($clock) on [$nearest_full getName], 4 loads moved"
  incr reset_taps
}
global_connect
record_figure reset_taps $reset_taps

# REPAIR
# Slew, load and fanout first, then setup and hold with the margins of the route stage.
global_route -start_incremental
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# A hold buffer that found no room beside an SRAM can drive the SRAM's pin over a long wire (layout N6: 0.633 ns into
# u_line5's A_DIN[10] from 400 um away, limit 0.595 ns), so slew and load are repaired once more after hold, and hold
# after that.
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move while they are legalized.
# A cell that repair removed is no longer found.
set locked {}
foreach name $unchanged {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO REROUTE
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
record_figure eco_nets_rerouted [llength $touched]
global_route -end_incremental -congestion_report_file $reports_dir/6_eco_congestion.rpt

set channel [open $reports_dir/6_eco_congestion.rpt]
set overflow 0
foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
  incr overflow $tracks
}
close $channel
# The route stage judges the overflow before detailed routing; this is the incremental route's, for the record.
record_figure overflow_tracks $overflow

# DETAILED ROUTE
# The router keeps every wire that is still whole and routes the nets whose wires were taken off.
set violations_file $reports_dir/6_eco_drc.rpt
if {[llength $touched] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $violations_file -droute_time_limit $route_time_limit -verbose 1
  check_antennas
} else {
  detailed_route -check_only -output_drc $violations_file
}
save_stage 6_eco

# ROUTED TIMING
set timing_read [expr {![catch {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/6_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_eco.spef
  }
  report_stage 6_eco
  slack_figures 1
  foreach clock {clk hclk} {
    clock_figures $clock $clock_insertion_cap $clock_skew_cap
  }
} message]}]
if {!$timing_read} {
  puts "routed timing not read: $message"
}
record_figure routed_timing_read $timing_read ">= 1"
record_figure router_violations [router_violations $violations_file] "<= 0"
write_figures 6_eco

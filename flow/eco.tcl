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

# REPAIR
# Slew, load and fanout first, then setup and hold with the margins of the route stage.
global_route -start_incremental
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -setup -setup_margin $setup_margin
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

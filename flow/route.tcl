source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/report.tcl
source $flow_dir/extract.tcl

# The port budgets follow the tree from here on.
set ::clock_tree_built 1
load_stage 5_cts {slow fast}
set_propagated_clock [all_clocks]
set_thread_count $place_threads

# GLOBAL ROUTE
# The route fails here, before any detailed routing, where an edge is short of real tracks. Edges over the adjusted
# capacity alone are left to the detailed router, and their count stands in the log and the congestion report.
set congestion $reports_dir/6_route_congestion.rpt
global_route -congestion_report_file $congestion -verbose

# REPAIR ON GLOBAL ROUTES
# Timing reads worse on global routes than after extraction, so only what still misses here is repaired.
estimate_parasitics -global_routing
report_stage 6_route_global
global_route -start_incremental
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# The overflow that stays, in tracks over the adjusted capacity, from the congestion report.
set channel [open $congestion]
set overflow 0
foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
  incr overflow $tracks
}
close $channel
record_figure overflow_tracks $overflow "<= 0"

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# DETAILED ROUTE
set violations_file $reports_dir/6_route_drc.rpt
detailed_route -output_drc $violations_file -droute_time_limit $route_time_limit -verbose 1
check_antennas

# The database is written before extraction, which drops the router's patches.
save_stage 6_route

# ROUTED TIMING
# A fault from here on must not cost the routed database, so it fails the stage's figures instead.
set timing_read [expr {![catch {
  extract_for_corners 6_route
  report_stage 6_route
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
write_figures 6_route

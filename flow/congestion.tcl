source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/report.tcl
set stage [setting STAGE 4_place]

# Behind the tree the port budgets follow it, and both corners are read as in the route stage.
if {$stage eq "4_place"} {
  load_stage $stage
} else {
  set ::clock_tree_built 1
  load_stage $stage {slow fast}
  set_propagated_clock [all_clocks]
}
set_thread_count $place_threads

# TRIAL GLOBAL ROUTE
# Nothing is saved. The route only shows where the placement crowds the channels and how timing reads on routes.
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/${stage}_congestion.rpt
estimate_parasitics -global_routing
report_stage ${stage}_trial

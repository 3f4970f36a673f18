source [file join [file dirname [info script]] settings.tcl]
load_stage 4_place
set_thread_count $place_threads

# TRIAL GLOBAL ROUTE
# Nothing is saved. The route only shows where the placement crowds the channels and how timing reads on routes.
global_route -allow_congestion -congestion_report_file $reports_dir/4_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3

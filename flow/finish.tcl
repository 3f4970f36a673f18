source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/report.tcl
set_thread_count $place_threads
load_stage 6_eco

# FILL
# Plain fill only. The kit's decap cells break its M1.b rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTER CHECK
# The fill must leave the routing clean, so the router's checker runs once more on the filled layout.
set violations_file $reports_dir/7_finish_drc.rpt
detailed_route -check_only -output_drc $violations_file
record_figure router_violations [router_violations $violations_file] "<= 0"

# FINAL VIEWS
save_stage 7_finish
write_db $results_dir/final.odb
write_def $results_dir/final.def

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $results_dir/final.v

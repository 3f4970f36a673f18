source [file join [file dirname [info script]] settings.tcl]
load_stage 3_scan
set_thread_count $place_threads

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SPARE GATES
source $flow_dir/spares.tcl
spare_gates

# DESIGN REPAIR
# The functional constraints hold scan_en and test_mode constant, which would leave their nets unbuffered. Their
# case analysis is lifted while ports and nets are repaired, and set again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DETAILED PLACEMENT
# Legalizing moves cells that global placement left over the halos by up to 200 um, and some of their nets then
# break the slew limit. A second repair after legalizing mends them.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# The operand selects miss by about 0.5 ns after design repair alone, on weak gates that drive long wires.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source $flow_dir/report.tcl
report_stage 4_place
slack_figures 0

save_stage 4_place

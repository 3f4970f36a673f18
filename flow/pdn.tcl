source [file join [file dirname [info script]] settings.tcl]
set_thread_count $other_threads
load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Row straps run between two rails, so the stacked vias from the rails to TopMetal1 never meet them.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]

define_pdn_grid -name core -voltage_domains CORE -pins $pin_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $row_strap_layer -width $row_strap_width \
  -pitch $row_strap_pitch -offset [expr {$row_height / 2.0}]
add_pdn_stripe -grid core -layer $pin_strap_layer -width $pin_strap_width \
  -pitch $pin_strap_pitch -offset [expr {$pin_strap_pitch / 4.0}]
add_pdn_connect -grid core -layers [list Metal1 $pin_strap_layer]
add_pdn_connect -grid core -layers [list $row_strap_layer $pin_strap_layer]

# SRAM GRID
# The straps end at the macro's edge, so that they take no Metal5 tracks from the first gcells of the spine.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer $row_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers [list Metal4 $row_strap_layer]
add_pdn_connect -grid sram -layers [list $row_strap_layer $pin_strap_layer]

pdngen -failed_via_report $reports_dir/2_pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn

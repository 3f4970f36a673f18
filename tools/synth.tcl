# ARGUMENTS: OUT_DIR SDC [LANES=n] RTL_FILES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set parameters {}
if {[string match LANES=* [lindex $sources 0]]} {
  lappend parameters [lindex $sources 0]
  set sources [lrange $sources 1 end]
}
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The SRAM's view goes last, because the first library sets the units.
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# CELLS
# Scan flops are swapped in after placement, so synthesis maps plain flops. Delay cells are left to hold repair in
# layout, since synthesis does not time hold. sg13g2_lgcp_1 lacks a test enable: clock gates are the instantiated
# sg13g2_slgcp_1 alone. The design has no three-state or keeper net. sg13g2_dfrbp_2 is barred as in the kit's flow.
# The pad library is never read, and its pattern stays to keep pads out if it is.
set_dont_use -quiet {sg13g2_sdf* sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2 sg13g2_IOPad*}

# DESIGN
set read_options {}
foreach parameter $parameters { lappend read_options -parameter $parameter }
read_rtl -top pauillac_isp {*}$read_options $sources

# REGISTERS
# Every register of the text keeps its own flop with the source polarity. The four stall condition copies are equal
# by design and must stay apart, one for each floorplan region, and the sign-off's register match needs the names.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are kept as instantiated, also those whose enable is constant in some build.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_gate]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }
puts "clock gates kept: [llength $clock_gates]"

# BUILD
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/pauillac_isp.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/worst_ends.txt
report_checks -path_count 5 > $out_dir/worst_paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_check_types > $out_dir/design_rules.txt

# CELL COUNT
set total 0
set buffers 0
set ties 0
set inverters 0
set macros 0
set macro_area 0.0
set cell_area 0.0
set logic_area 0.0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  incr total
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* $master]} {
    incr ties
  } else {
    if {[get_property $cell is_inverter]} { incr inverters }
    set logic_area [expr {$logic_area + $area}]
  }
}
set summary [open $out_dir/cells.txt w]
puts $summary "cells [expr {$total - $macros}]"
puts $summary "logic_cells [expr {$total - $macros - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "inverters $inverters"
puts $summary "macros $macros"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "logic_area_um2 %.1f" $logic_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
close $summary

set check $::env(READBACK)
set corner $::env(READBACK_CORNER)
set views $::env(READBACK_VIEWS)
set top pauillac_isp

# KIT LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The SRAM has no view at -40 C, so its fast view at -55 C stands for the fast corner.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] stdcell_lib sram_lib
read_liberty $kit/sg13g2_stdcell/lib/$stdcell_lib.lib

proc result {name value} {
  puts "READBACK $::check $::corner $name $value"
}

proc worst_slacks {label} {
  result ${label}_setup_ns [format %.3f [worst_slack -max]]
  result ${label}_hold_ns [format %.3f [worst_slack -min]]
}

switch $check {
  abstract {
    # The block as a chip reads it: its LEF and its Liberty model, around a wrapper of kit flops.
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $views/$top.lef
    read_liberty $views/${top}_$corner.lib
    read_verilog $::env(READBACK_WRAPPER)
    link_design ${top}_wrapper
    read_sdc $::env(READBACK_SDC)

    set block [ord::get_db_block]
    set instance [$block findInst u_block]
    set master [$instance getMaster]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    result lef_size_um [format %gx%g [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
    result linked_cell [get_property [get_cells u_block] ref_name]

    # Wrapper flops first at the block's own insertion delay, as the chip's tree would balance them, then with no
    # tree at all, which shows the hold that the block's inputs need.
    worst_slacks balanced
    report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
    report_checks -path_delay min -group_path_count 2 -format full_clock_expanded
    set_clock_latency 0 [get_pins -hierarchical */CLK]
    worst_slacks unbalanced
  }
  netlist {
    # The routed netlist with its SPEF under a mode's constraints, as the chip's flat timing reads it.
    set mode $::env(READBACK_MODE)
    read_liberty $kit/sg13g2_sram/lib/$sram_lib.lib
    read_verilog $views/$top.v
    link_design $top
    set ::clock_tree_built 1
    read_sdc $views/${top}_$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $views/$top.spef
    report_parasitic_annotation
    set ::check "$check $mode"
    worst_slacks worst
    report_checks -path_delay max -format full_clock_expanded
    report_checks -path_delay min -format full_clock_expanded
  }
  default {
    error "views_readback: unknown READBACK $check"
  }
}
puts "READBACK $check $corner done"

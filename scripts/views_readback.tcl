set check $::env(READBACK)
set corner $::env(READBACK_CORNER)
set views $::env(READBACK_VIEWS)
set top pauillac_isp

# LIBRARIES
source [file join [file dirname [file normalize [info script]]] corner_libraries.tcl]
lassign [dict get $corner_libraries $corner] stdcell_lib sram_lib
read_liberty $stdcell_lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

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
  netlist - reference {
    # The routed netlist with the SPEF of its corner under a mode's standalone SDC, as the chip's flat timing reads
    # it. The reference is the same netlist and SPEF under the source SDC, read as the sign-off reads it: the tree is
    # flagged as built, so the source takes its clock arrivals from it, and the LEFs are loaded, so the SRAMs are
    # known as macros.
    set mode $::env(READBACK_MODE)
    set session $check
    read_liberty $sram_lib
    if {$session eq "reference"} {
      read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
      read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
      read_lef $kit/sg13g2_sram/lef/$sram_master.lef
    }
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/${top}_$corner.spef
    report_parasitic_annotation
    set ::check "$check $mode"
    if {$session eq "reference"} {
      set ::clock_tree_built 1
    }
    puts "READBACK sdc begin"
    if {[catch {read_sdc $::env(READBACK_SDC)} message]} {
      puts "READBACK sdc error $message"
    }
    puts "READBACK sdc end"
    set_propagated_clock [all_clocks]
    if {$session eq "reference"} {
      foreach clock {clk hclk} {
        set register [lindex [at_mean_arrival $clock] 3]
        result arrival/$clock/late [format %.4f [get_property $register arrival_max_rise]]
        result arrival/$clock/early [format %.4f [get_property $register arrival_min_rise]]
      }
    }

    if {$session eq "netlist"} {
      puts "READBACK unconstrained begin"
      check_setup -verbose -unconstrained_endpoints
      puts "READBACK unconstrained end"
      worst_slacks worst
      report_checks -path_delay max -format full_clock_expanded
      report_checks -path_delay min -format full_clock_expanded
    }

    # PORT PATHS
    # Chains 0 to 15 shift on clk and chain 16 on hclk, so chain 16 is a group of its own.
    set port_groups {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      switch -regexp -matchvar match -- $name {
        {^s_axis_} { set group sensor }
        {^m_axis_} { set group pixel }
        {^(ahb_|irq$)} { set group host }
        {^(test_mode|scan_en)$} { set group test }
        {^scan_(in|out)\[(\d+)\]$} { set group [expr {[lindex $match 2] < 16 ? "test" : "chain16"}] }
        {^rst_n$} { set group compute_reset }
        {^hresetn$} { set group host_reset }
        {^(clk|hclk)$} { continue }
        default { set group other }
      }
      dict lappend port_groups $group $port
    }
    dict for {group ports} $port_groups {
      foreach direction {input output} {
        set members {}
        foreach port $ports {
          if {[get_property $port direction] eq $direction} {
            lappend members $port
          }
        }
        if {![llength $members]} continue
        foreach {side label} {max setup min hold} {
          if {$direction eq "input"} {
            set ends [find_timing_paths -from $members -path_delay $side -sort_by_slack]
          } else {
            set ends [find_timing_paths -to $members -path_delay $side -sort_by_slack]
          }
          set slack none
          if {[llength $ends]} {
            set slack [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]
          }
          result port/$group/$direction/$label $slack
        }
      }
    }
  }
  default {
    error "views_readback: unknown READBACK $check"
  }
}
puts "READBACK $check $corner done"

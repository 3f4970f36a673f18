source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/report.tcl

# The patched layout, read from the DEF with the changed nets' new wiring spliced in.
set ::clock_tree_built 1
read_libraries {slow fast}
read_abstracts
read_def [setting ECO_ROUTED_DEF $results_dir/2_route.def]
read_timing_setup
set_routing_layers -signal $signal_layers
set_propagated_clock [all_clocks]
set_thread_count $place_threads
set block [ord::get_db_block]

set changed {}
set channel [open [setting ECO_CHANGED_NETS $results_dir/changed_nets.txt]]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: changed net $name is missing from the routed layout"
  }
  lappend changed $net
}
close $channel

# ROUTING AND ANTENNAS
# The router's checker over the whole layout, and the antenna rule on the new wires. No antenna repair runs: its
# diodes would be new cells.
check_placement -verbose
set violations_file $reports_dir/eco2_drc.rpt
detailed_route -check_only -output_drc $violations_file
record_figure router_violations [router_violations $violations_file] "<= 0"
set antenna_report $reports_dir/eco2_antennas.rpt
check_antennas -report_file $antenna_report
set antenna_nets 0
if {[file exists $antenna_report]} {
  set channel [open $antenna_report]
  set antenna_nets [llength [regexp -all -inline -line {^\s*Net: } [read $channel]]]
  close $channel
}
record_figure antenna_violating_nets $antenna_nets "<= 0"

# FINAL VIEWS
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

# TIMING ON A FRESH EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/final.spef
}
report_stage eco2
slack_figures 1
foreach clock {clk hclk} {
  clock_figures $clock $clock_insertion_cap $clock_skew_cap
}

# PATHS THROUGH THE CHANGED NETS
# Setup at the slow corner and hold at the fast one through each changed net, and hold at every SRAM input within
# four cells behind one.
set channel [open $reports_dir/eco2_nets.txt w]
puts $channel [join {net setup_slow_ns hold_fast_ns} \t]
proc path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
foreach net $changed {
  set name [$net getName]
  if {[string match *_tie $name]} {
    continue
  }
  set sta_net [get_nets $name]
  puts $channel [join [list $name [path_slack -through $sta_net -corner slow -path_delay max] \
    [path_slack -through $sta_net -corner fast -path_delay min]] \t]
}
close $channel

proc fanout_srams {net depth} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {$depth > 0 && ![string match *dfrbp* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[fanout_srams [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $pins]
}
set sram_pins {}
foreach net $changed {
  lappend sram_pins {*}[fanout_srams $net 4]
}
set channel [open $reports_dir/eco2_sram_hold.txt w]
puts $channel [join {sram_pin hold_fast_ns setup_slow_ns} \t]
set worst_sram_hold 1e9
foreach pin [lsort -unique $sram_pins] {
  set sta_pin [get_pins [string map {\[ \\[ \] \\]} $pin]]
  set hold [path_slack -to $sta_pin -corner fast -path_delay min]
  puts $channel [join [list $pin $hold [path_slack -to $sta_pin -corner slow -path_delay max]] \t]
  if {$hold ne "-"} {
    set worst_sram_hold [expr {min($worst_sram_hold, $hold)}]
  }
}
close $channel
record_figure sram_pins_behind_changed_nets [llength [lsort -unique $sram_pins]]
if {$worst_sram_hold < 1e9} {
  record_figure sram_hold_fast_behind_changed_nets [format %.3f $worst_sram_hold] ">= 0"
}

# The endpoints that the patch lengthens, and the new register.
set hold_flop [[[$block findNet u_ctrl.hold_on_error] getFirstOutput] getInst]
set channel [open $reports_dir/eco2_endpoints.txt w]
puts $channel [join {endpoint setup_slow_ns hold_fast_ns} \t]
foreach name [list {u_stall.cond_spine[0]$_SDFF_PP1_} {u_stall.cond_west[0]$_SDFF_PP1_} {u_stall.cond_east[0]$_SDFF_PP1_} \
              {u_stall.cond_south[0]$_SDFF_PP1_} {u_bridge.comp_rdata[3]$_DFFE_PP_} [$hold_flop getName]] {
  set pin [get_pins [string map {\[ \\[ \] \\]} "$name/D"]]
  puts $channel [join [list $name/D [path_slack -to $pin -corner slow -path_delay max] \
    [path_slack -to $pin -corner fast -path_delay min]] \t]
}
close $channel

design_figures
write_figures eco2

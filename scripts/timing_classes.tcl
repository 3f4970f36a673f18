source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# Every setup endpoint at the slow corner, with its worst path's start and slack, sorted into the classes of the
# speed-grade plan. STAGE names the database, SPEF the extraction to read (placement estimates without it).
set stage [setting STAGE 4_place]
set output_dir [setting CLASSES_DIR $reports_dir/classes_$stage]
file mkdir $output_dir
# From the clock tree on, the port budgets count from the mean clock arrival.
if {![regexp {^[1-4]_} $stage]} {
  set ::clock_tree_built 1
}
load_stage $stage slow
if {[setting SPEF ""] ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
if {![regexp {^[1-4]_} $stage]} {
  set_propagated_clock [all_clocks]
}

# CLASSES
# The first pattern that matches the endpoint (and the start, where one is given) wins.
set classes {
  reset       {*RESET_B *SET_B}                      {}
  reset       {*}                                    {u_rst_clk.* u_rst_hclk.*}
  sram_read   {*capture*}                            {*u_sram/*}
  coef_lane   {u_window.opnd*}                       {*coef_w* u_coef.*}
  window_opnd {u_window.opnd* u_window.g_lane*}      {}
  bridge      {u_bridge.comp_rdata* u_ctrl.coef_read*} {}
  enables     {*u_gate*/GATE *u_gate*/E *u_sram/A_MEN *u_sram/A_REN *u_sram/A_WEN} {}
  enables     {*}                                    {u_stall.cond_*}
  core        {u_core.*}                             {}
  rest        {*}                                    {}
}

proc class_of {end start} {
  foreach {name end_patterns start_patterns} $::classes {
    set end_hit 0
    foreach pattern $end_patterns {
      if {[string match $pattern $end]} {
        set end_hit 1
        break
      }
    }
    if {!$end_hit} {
      continue
    }
    if {![llength $start_patterns]} {
      return $name
    }
    foreach pattern $start_patterns {
      if {[string match $pattern $start]} {
        return $name
      }
    }
  }
  return rest
}

# ENDPOINTS
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set table [open $output_dir/endpoints.tsv w]
puts $table "slack_ns\tclass\tendpoint\tstartpoint"
set slacks {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set class [class_of $end $start]
  lappend slacks $slack
  if {$slack < 0} {
    dict lappend failing $class $slack
  }
  puts $table [format "%.4f\t%s\t%s\t%s" $slack $class $end $start]
}
close $table

# SUMMARY
set summary [open $output_dir/summary.txt w]
puts $summary "stage $stage, slow corner, setup, [llength $slacks] endpoints"
puts $summary [format "%-12s %8s %10s %10s" class failing worst_ns total_ns]
set order {sram_read coef_lane window_opnd bridge enables reset core rest}
foreach class $order {
  if {![info exists failing] || ![dict exists $failing $class]} {
    puts $summary [format "%-12s %8d %10s %10s" $class 0 - -]
    continue
  }
  set values [dict get $failing $class]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts $summary [format "%-12s %8d %10.3f %10.1f" $class [llength $values] [tcl::mathfunc::min {*}$values] $total]
}

# HISTOGRAM
# Bins of 0.1 ns from -1.0 to +1.0 ns, with the tails folded into the end bins.
puts $summary "\nslack_ns_from endpoints"
for {set bin -10} {$bin < 10} {incr bin} {
  set count($bin) 0
}
foreach slack $slacks {
  set bin [expr {int(floor($slack * 10.0))}]
  set bin [expr {max(-10, min(9, $bin))}]
  incr count($bin)
}
for {set bin -10} {$bin < 10} {incr bin} {
  set label [format %+.1f [expr {$bin / 10.0}]]
  if {$bin == -10} {
    set label "<-0.9"
  } elseif {$bin == 9} {
    set label ">=+0.9"
  }
  puts $summary [format "%-8s %6d" $label $count($bin)]
}
close $summary
puts [read [open $output_dir/summary.txt]]

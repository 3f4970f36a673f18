proc report_stage {stage} {
  # PATH GROUPS
  if {![info exists ::path_groups]} {
    set srams [get_cells -hierarchical -filter "ref_name == $::sram_master" *]
    group_path -name sram_read -from $srams
    group_path -name sram_input -to $srams
    group_path -name port_input -from [all_inputs]
    group_path -name port_output -to [all_outputs]
    set ::path_groups 1
  }

  set summary $::reports_dir/${stage}_summary.rpt
  set paths $::reports_dir/${stage}_paths.rpt
  set ends $::reports_dir/${stage}_ends.rpt

  # SUMMARY
  report_worst_slack -max -digits 3 > $summary
  report_tns -max -digits 3 >> $summary
  report_worst_slack -min -digits 3 >> $summary
  report_tns -min -digits 3 >> $summary
  report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
  report_design_area >> $summary
  report_cell_usage >> $summary

  # PATHS
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $paths
  report_checks -path_delay max -group_path_count 60 -format end -digits 3 > $ends

  set channel [open $summary]
  puts [read $channel]
  close $channel
}

# Setup and hold at each corner, in ns. Setup must be met from placement on, hold once the tree is built.
proc slack_figures {judge_hold} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side kind} {max setup min hold} {
      set worst [format %.3f [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
      set total [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
      set bound [expr {$kind eq "setup" || $judge_hold ? ">= 0" : ""}]
      record_figure ${kind}_wns_$corner $worst $bound
      record_figure ${kind}_tns_$corner $total
    }
  }
}

# Clock arrival at every sink of a clock (flip-flops and SRAM clock pins, not the clock gates), in ns at each corner.
# Insertion is the latest late arrival and skew the spread of the midpoints between early and late.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch -exact $::clock_gate_cells $master] < 0} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc clock_figures {clock insertion_cap skew_cap} {
  set sinks [clock_sinks $clock]
  set head "($clock ^) r "
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set latest -1e9
    set low 1e9
    set high -1e9
    set sram_low 1e9
    set sram_high -1e9
    foreach pin $sinks {
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock_figures: no arrival of $clock at [get_full_name $pin]"
      }
      set middle [expr {($early + $late) / 2.0}]
      set latest [expr {max($latest, $late)}]
      set low [expr {min($low, $middle)}]
      set high [expr {max($high, $middle)}]
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master} {
        set sram_low [expr {min($sram_low, $middle)}]
        set sram_high [expr {max($sram_high, $middle)}]
      }
    }
    set insertion_bound [expr {$insertion_cap ne "" ? "<= $insertion_cap" : ""}]
    set skew_bound [expr {$skew_cap ne "" ? "<= $skew_cap" : ""}]
    record_figure ${clock}_sinks_$corner [llength $sinks]
    record_figure ${clock}_insertion_$corner [format %.3f $latest] $insertion_bound
    record_figure ${clock}_skew_$corner [format %.3f [expr {$high - $low}]] $skew_bound
    record_figure ${clock}_earliest_$corner [format %.3f $low]
    if {$sram_high > -1e9} {
      record_figure ${clock}_sram_earliest_$corner [format %.3f $sram_low]
      record_figure ${clock}_sram_latest_$corner [format %.3f $sram_high]
    }
  }
}

# Markers left by the detailed route, from the router's own report.
proc router_violations {report} {
  if {![file exists $report]} {
    puts "router_violations: $report was not written"
    return missing
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

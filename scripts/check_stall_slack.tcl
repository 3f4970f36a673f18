source [file join [file dirname [info script]] check_design.tcl]

set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set fanout_limit 8

# One copy of the condition registers for each floorplan region, as isp_stall names them.
set copies {
  spine u_stall.cond_spine*
  west  u_stall.cond_west*
  east  u_stall.cond_east*
  south u_stall.cond_south*
}

load_design $design $corner

# Before the tree the clocks stay ideal, which is how the placed design is timed.
set largest [largest_sink_net [all_registers -clock_pins]]
set tree_built [expr {$largest <= $fanout_limit}]
read_constraints [split $::env(CHECK_SDC)] $tree_built
set parasitics [load_parasitics]
set clocks [expr {$tree_built ? "propagated clocks" : "ideal clocks, no clock tree in this database"}]
puts "NOTE  design $design, corner $corner, $parasitics, $clocks"

proc distance {from_cell to_cell} {
  set from [instance_centre $from_cell]
  set to [instance_centre $to_cell]
  if {$from eq {} || $to eq {}} {
    return ""
  }
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc distance_words {value} {
  if {$value eq ""} {
    return "distance unknown (not placed)"
  }
  return "[format %.0f $value] um away"
}

# PATHS FROM EACH COPY
# Scan data pins are left out: the chains pass through the condition registers, and shift timing is not the stall.
set worst_slack 1e9
set farthest_all -1
set gate_worst 1e9
foreach {copy pattern} $copies {
  set registers [get_cells -quiet $pattern]
  if {[llength $registers] == 0} {
    item 0 "stall copy $copy $corner: no register matches $pattern"
    continue
  }
  set ends [find_timing_paths -from $registers -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]

  set count 0
  set gates 0
  set sram_pins 0
  set copy_worst 1e9
  set copy_far -1
  foreach path_end $ends {
    set end_pin [get_property $path_end endpoint]
    if {[get_property $end_pin lib_pin_name] in {SCD SCE}} {
      continue
    }
    incr count
    set slack [get_property $path_end slack]
    set end_cell [get_cells -of_objects $end_pin]
    if {[get_property $end_pin lib_pin_name] eq "GATE"} {
      incr gates
      set gate_worst [expr {min($gate_worst, $slack)}]
    }
    if {[get_property $end_cell ref_name] eq $sram_master} {
      incr sram_pins
    }
    set start_cell [get_cells -of_objects [get_property $path_end startpoint]]
    set reach [distance $start_cell $end_cell]
    if {$slack < $copy_worst} {
      set copy_worst $slack
      set worst_end [get_full_name $end_pin]
      set worst_start [get_full_name $start_cell]
      set worst_reach $reach
    }
    if {$reach ne "" && $reach > $copy_far} {
      set copy_far $reach
      set far_end [get_full_name $end_pin]
      set far_slack $slack
    }
  }
  if {$count == 0} {
    item 0 "stall copy $copy $corner: [llength $registers] registers reach no endpoint"
    continue
  }

  set line "stall copy $copy $corner: worst slack [ns $copy_worst] ns at $worst_end from $worst_start,\
    [distance_words $worst_reach], $count endpoints ($gates clock-gate enables, $sram_pins SRAM pins)"
  if {$copy_far >= 0} {
    append line "; farthest endpoint $far_end at [format %.0f $copy_far] um, slack [ns $far_slack] ns"
  }
  item [expr {$copy_worst >= 0}] $line

  if {$copy_worst < $worst_slack} {
    set worst_slack $copy_worst
    set overall_reach $worst_reach
  }
  if {$copy_far > $farthest_all} {
    set farthest_all $copy_far
  }
}

# FIGURES
if {$worst_slack < 1e9} {
  puts "FIGURE stall_slack_${corner}_ns [ns $worst_slack]"
  if {$overall_reach ne ""} {
    puts "FIGURE stall_worst_distance_${corner}_um [format %.0f $overall_reach]"
  }
}
if {$gate_worst < 1e9} {
  puts "FIGURE stall_gate_slack_${corner}_ns [ns $gate_worst]"
}
if {$farthest_all >= 0} {
  puts "FIGURE stall_farthest_endpoint_${corner}_um [format %.0f $farthest_all]"
}
finish

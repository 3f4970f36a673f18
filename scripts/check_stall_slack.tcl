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

# FLOORPLAN REGIONS
# Taken from the SRAMs as placed. Copy 0 serves the spine north and the imem and dmem interfaces in channel A, copies
# 1 and 2 their stack with its channels and the band below its pin edge, copy 3 the south band and the spine south.
set regions {}
set interface_reach 50                    ;# SRAM interface logic from a pin edge
if {$design_kind ne ".v"} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
  set middle [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2.0}]
  set stacks {west {} east {}}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $middle ? "west" : "east"}]
    dict lappend stacks $side [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  if {[llength [dict get $stacks west]] != 5 || [llength [dict get $stacks east]] != 5} {
    give_up "floorplan: expected two stacks of five SRAMs"
  }
  # Each stack from the north: S1 to S5, with channel A below S1 and channel B below S3.
  foreach side {west east} {
    set slots [lsort -real -decreasing -index 1 [dict get $stacks $side]]
    lassign [lindex $slots 0] x0 s1_bottom x1
    set s2_top [lindex $slots 1 3]
    set s3_bottom [lindex $slots 2 1]
    set s5_bottom [lindex $slots 4 1]
    dict set stack_x $side [list $x0 $x1]
    dict set channel_a $side [list $x0 $s2_top $x1 $s1_bottom]
    dict set stack_region $side [list $x0 [expr {$s5_bottom - $interface_reach}] $x1 $s1_bottom]
  }
  set spine_x0 [lindex [dict get $stack_x west] 1]
  set spine_x1 [lindex [dict get $stack_x east] 0]
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set regions [list \
    spine [list [list $spine_x0 $s3_bottom $spine_x1 $core_y1] [dict get $channel_a west] [dict get $channel_a east]] \
    west  [list [dict get $stack_region west]] \
    east  [list [dict get $stack_region east]] \
    south [list [list $core_x0 $core_y0 $core_x1 [expr {$s5_bottom - $interface_reach}]] \
                [list $spine_x0 [expr {$s5_bottom - $interface_reach}] $spine_x1 $s3_bottom]]]
}

# A cell is in a region when its centre is. An SRAM is when its outline touches the region, since its pins lie on
# its edge.
proc in_region {copy cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell_box [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[get_property $cell ref_name] ne $::sram_master} {
    set centre [instance_centre $cell]
    set cell_box [concat $centre $centre]
  }
  lassign $cell_box a0 b0 a1 b1
  foreach region [dict get $::regions $copy] {
    lassign $region x0 y0 x1 y1
    if {$a1 >= $x0 && $a0 <= $x1 && $b1 >= $y0 && $b0 <= $y1} {
      return 1
    }
  }
  return 0
}

# The unit of a register, from its name.
proc unit_of {cell} {
  return [lindex [split [get_full_name $cell] .] 0]
}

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
  set outside {}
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
    if {$regions ne {} && ![in_region $copy $end_cell]} {
      dict incr outside [unit_of $end_cell]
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

  # PLACE OF THE COPY AND ITS LOADS
  if {$regions ne {}} {
    set strays {}
    foreach register $registers {
      if {![in_region $copy $register]} {
        lappend strays [get_full_name $register]
      }
    }
    item [expr {[llength $strays] == 0}] "stall copy $copy $corner: [expr {[llength $registers] - [llength $strays]}] of\
      [llength $registers] registers inside the $copy region[expr {[llength $strays] ? ", first outside [lindex $strays 0]" : ""}]"
    set words {}
    set stray_loads 0
    dict for {unit number} $outside {
      lappend words "$unit $number"
      incr stray_loads $number
    }
    puts "NOTE  stall copy $copy $corner: $stray_loads endpoints outside the $copy region[expr {$stray_loads ? " ([join $words {, }])" : ""}]"
  }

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

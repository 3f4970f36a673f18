source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/report.tcl
load_stage 4_place {slow fast}
set_thread_count $place_threads

set block [ord::get_db_block]

# NETWORK WALKS
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] in $::clock_gate_cells}]
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_map]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets reached from a port through repeaters, and through clock gates where asked.
proc network_nets {port through_gates} {
  set net [[$::block findBTerm $port] getNet]
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst] || ($through_gates && [is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc load_count {net} {
  set count [$net getBTermCount]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc largest_fanout {nets} {
  set largest 0
  foreach net $nets {
    set largest [expr {max($largest, [load_count $net] - [$net getBTermCount])}]
  }
  return $largest
}

# SRAM CLOCK PINS
# The SRAM clock pins are taken off clk before the tree is built, so that the tree balances the registers alone, and
# each is driven again after it from a buffer of its own (see SRAM CLOCK LEAD below).
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set clock_pin [$inst findITerm A_CLK]
    set clock_net [$clock_pin getNet]
    $clock_pin disconnect
    lappend srams $inst
  }
}
puts "SRAM clock pins taken off [$clock_net getName]: [llength $srams]"

# CLOCK TREES
# clk and hclk each get their own tree from their pins. Skew is held to the aim so that the tree does not spend it
# on timing, and the leaf clusters and the distance between buffers keep every clock net within the fanout limit.
# With the small buffers allowed, clk took 35 levels and 5.2 ns at the slow corner. Large buffers alone, 300 um
# apart, give about 16 levels and 2.6 ns after routing.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $tree_leaf_size -distance_between_buffers $tree_buffer_distance \
  -max_skew $tree_skew_aim -root_buf $tree_root_buffer -buf_list $tree_buffers

# CLOCK GATES
# A gate that still drives more than a few flops directly gets a buffer of its own behind it.
proc gated_flops {inst} {
  set flops 0
  set gated [output_net $inst]
  if {$gated ne "NULL"} {
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
        incr flops
      }
    }
  }
  return $flops
}

set buffered_gates 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && [gated_flops $inst] > $clock_gate_flops_max} {
    insert_buffer -net [[output_net $inst] getName] -buffer_cell $clock_buffer \
      -buffer_name [$inst getName]_tree -net_name [$inst getName]_tree
    incr buffered_gates
  }
}
puts "clock gates given a buffer: $buffered_gates"
detailed_placement

# PORT BUDGETS
# The port budgets count from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# SRAM CLOCK LEAD
# An SRAM's read data is valid 6.74 to 7.06 ns after its clock at the slow corner, late derate included, and its
# capture registers need about 0.32 ns of setup and 0.214 ns of uncertainty out of 7.143 ns. Each SRAM clock pin is
# therefore driven by its own buffer, placed at the pin, from the tree net whose arrival puts the pin
# sram_clock_lead ahead of the mean arrival of its capture registers. The inputs of the SRAM pay the lead out of
# their slack, and their hold gains it.
proc capture_clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[$load isInputSignal] && [is_flop $flop] && [[$load getMTerm] getName] eq "D"} {
        lappend pins [get_pins [$flop getName]/CLK]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Tree nets that a new load can join: on the way from the clk pin through buffers, short of the fanout limit.
proc lead_candidates {} {
  set candidates {}
  foreach net [network_nets clk 0] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [load_count $net] >= $::tree_leaf_size || [string match *_clock_lead [$net getName]]} {
      continue
    }
    lappend candidates [list $net $driver]
  }
  return $candidates
}

set lead_master [[ord::get_db] findMaster $sram_clock_buffer]
set lead_delay_guess 0.15
set lead_reach [expr {$sram_lead_reach * [$block getDbUnitsPerMicron]}]
estimate_parasitics -placement
foreach inst $srams {
  set name [$inst getName]
  set clock_pin [$inst findITerm A_CLK]
  set pin_xy [iterm_xy $clock_pin]
  set captures [capture_clock_pins $inst]
  set target [expr {[mean_arrival $captures] - $sram_clock_lead}]

  set buffer [odb::dbInst_create $block $lead_master ${name}_clock_lead]
  set lead_net [odb::dbNet_create $block ${name}_clock_lead]
  $lead_net setSigType CLOCK
  $clock_pin connect $lead_net
  [$buffer findITerm X] connect $lead_net
  set row_offset [expr {3 * [$lead_master getHeight]}]
  if {[lindex $pin_xy 1] < [[$inst getBBox] yMax] - [[$inst getBBox] getDY] / 2} {
    set row_offset [expr {-$row_offset - [$lead_master getHeight]}]
  }
  $buffer setLocation [lindex $pin_xy 0] [expr {[lindex $pin_xy 1] + $row_offset}]
  $buffer setPlacementStatus PLACED

  # The delay through the new buffer and its wire is guessed first and then measured, and the net is chosen again
  # with the measured delay until the arrival lands within a tenth of the lead.
  set delay $lead_delay_guess
  set tried {}
  for {set round 0} {$round < 4} {incr round} {
    set best ""
    set best_error 1e9
    foreach candidate [lead_candidates] {
      lassign $candidate net driver
      if {[$net getName] in $tried || [manhattan [iterm_xy $driver] $pin_xy] > $lead_reach} {
        continue
      }
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      set error [expr {abs($arrival + $delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      break
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $best
    lappend tried [$best getName]
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set delay [expr {$arrival - $best_arrival}]
    if {abs($arrival - $target) <= 0.1 * $sram_clock_lead} {
      break
    }
  }
  set lead [expr {[mean_arrival $captures] - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
  puts [format "SRAM clock lead %s: net %s, %d capture registers, lead %.3f ns" $name [[[$buffer findITerm A] getNet] getName] [llength $captures] $lead]
  record_figure sram_lead_[string map {. _} [lindex [split $name .] end-1]] [format %.3f $lead]
}
detailed_placement

# REPAIR
# Slew and load first, then setup and hold at both corners together. The hold margin is meant for the SRAM inputs,
# whose hold times are long and move with the clock pins, and it is paid everywhere.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 5_cts
slack_figures 1
foreach clock {clk hclk} {
  clock_figures $clock $clock_insertion_cap $clock_skew_cap
}

set clock_nets [concat [network_nets clk 1] [network_nets hclk 1]]
record_figure clock_nets [llength $clock_nets]
record_figure clock_fanout_max [largest_fanout $clock_nets] "<= 8"
record_figure clock_gates_buffered $buffered_gates

set most_gated 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    set most_gated [expr {max($most_gated, [gated_flops $inst])}]
  }
}
record_figure clock_gate_flops_max $most_gated "<= $clock_gate_flops_max"

set scan_enable_nets [network_nets $scan_enable_port 0]
record_figure scan_en_nets [llength $scan_enable_nets] ">= 2"
record_figure scan_en_fanout_max [largest_fanout $scan_enable_nets] "<= 8"

save_stage 5_cts

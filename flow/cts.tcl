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
# therefore clocked sram_clock_lead ahead of its capture registers, on a branch that it shares with them (below).
# The inputs of the SRAM pay the lead out of their slack, and their hold gains it.
proc capture_clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[$load isInputSignal] && [is_flop $flop] && [[$load getMTerm] getName] eq "D"} {
        set pin [get_pins [$flop getName]/CLK]
        set ::capture_flop([get_full_name $pin]) $flop
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The clock pin that a capture register's branch drives: the register's own, or where the register sits behind a
# clock gate, the gate's, so that the gate keeps its enable over the registers.
proc branch_sink {clock_pin} {
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [$inst findITerm CLK]
    }
    if {![is_repeater $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $clock_pin
}

proc earliest_arrival {pins} {
  set earliest 1e9
  foreach pin $pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  return $earliest
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# The tree nets above a register, from its leaf up to the clk pin, each with its driver. The SRAM's buffer joins one
# of them, so that the SRAM and its capture registers share the tree down to that net and the derates apart from
# each other only on the short paths below it.
proc clock_ancestors {clock_pin_name} {
  set iterm [$::capture_flop($clock_pin_name) findITerm CLK]
  set ancestors {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    # A gated net is never joined, since the SRAM must see every edge: the nets below a clock gate are dropped and
    # the walk goes on from the gate's own clock input.
    if {[is_clock_gate [$driver getInst]]} {
      set ancestors {}
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    if {![is_repeater [$driver getInst]]} {
      break
    }
    lappend ancestors [list $net $driver]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $ancestors
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc new_clock_buffer {name master input_net x y} {
  set inst [odb::dbInst_create $::block $master clkbuf_$name]
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $input_net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A buffer in front of the given input pins, fed from their present net.
proc pad_inputs {name inputs} {
  set feed [[lindex $inputs 0] getNet]
  lassign [centroid $inputs] x y
  set pad [new_clock_buffer $name $::clock_buffer_master $feed $x $y]
  set pad_net [[$pad findITerm X] getNet]
  foreach input $inputs {
    $input disconnect
    $input connect $pad_net
  }
  return $pad
}

set lead_master [[ord::get_db] findMaster $sram_clock_buffer]
set hub_master [[ord::get_db] findMaster $tree_root_buffer]
set clock_buffer_master [[ord::get_db] findMaster $clock_buffer]
set pad_step 0.1                          ;# about one buffer and its short wire at the slow corner
set sram_branch_delay 0.12                ;# the SRAM's own buffer and its wire, at the slow corner
estimate_parasitics -placement

# The lead and the spread of the registers share the skew cap, so no SRAM pin is clocked earlier than the latest
# register less sram_skew_room. The rest of the cap is left to routing and repair.
set latest_register 0.0
set register_total 0.0
set registers 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $clock_gate_cells} {
    set arrival [get_property $pin arrival_max_rise]
    set latest_register [expr {max($latest_register, $arrival)}]
    set register_total [expr {$register_total + $arrival}]
    incr registers
  }
}
set register_mean [expr {$register_total / $registers}]
record_figure clk_latest_register [format %.3f $latest_register]
record_figure clk_register_mean [format %.3f $register_mean]

# Each SRAM and its capture registers get a branch of their own from one tree net (the tap): a buffer at the SRAM
# clock pin, and hubs that feed leaf buffers of up to eight capture registers each. The registers are aimed at
# their former mean arrival or the mean of all registers, whichever is later, and the SRAM pin the lead ahead of
# them, so that the pins of every SRAM stay within the skew cap of the latest register. The SRAM and its registers
# part only at the tap, so that the derates take little of the lead.
set emptied {}
foreach inst $srams {
  set name [$inst getName]
  set lead_name lead_[string map {. _} $name]
  set clock_pin [$inst findITerm A_CLK]
  set captures [capture_clock_pins $inst]
  set capture_target [expr {max([mean_arrival $captures], $register_mean)}]
  set sram_target [expr {max($capture_target - $sram_clock_lead, $latest_register - $sram_skew_room)}]
  set capture_pins {}
  foreach pin $captures {
    set sink [branch_sink [$::capture_flop([get_full_name $pin]) findITerm CLK]]
    if {$sink ni $capture_pins} {
      lappend capture_pins $sink
    }
  }
  set leaf_groups [expr {int(ceil([llength $capture_pins] / double($tree_leaf_size)))}]
  set hubs [expr {int(ceil($leaf_groups / double($tree_leaf_size)))}]

  # TAP
  # Of the nets above any of the capture registers that have room for the new loads, the latest from which the SRAM
  # pin is not later than its target, so that the fewest buffers are needed to tune the lead.
  set taps {}
  set seen {}
  foreach pin $captures {
    foreach candidate [clock_ancestors [get_full_name $pin]] {
      lassign $candidate net driver
      if {[$net getName] in $seen} {
        continue
      }
      lappend seen [$net getName]
      set arrival [pin_arrival $driver]
      if {[load_count $net] + $hubs + 1 <= $tree_leaf_size && $arrival + $sram_branch_delay <= $sram_target} {
        lappend taps [list $arrival $net]
      }
    }
  }
  if {![llength $taps]} {
    error "SRAM clock lead: no tree net above the capture registers of $name is early enough and has room"
  }
  set taps [lsort -real -decreasing -index 0 $taps]
  set tap [lindex $taps 0 1]

  # CAPTURE BRANCH
  # Registers are grouped in eights along the SRAM's pin edge.
  set ordered {}
  foreach pin $capture_pins {
    lassign [iterm_xy $pin] x y
    lappend ordered [list $x $y $pin]
  }
  set ordered [lsort -real -index 0 $ordered]
  set hub_inputs {}
  for {set hub 0} {$hub < $hubs} {incr hub} {
    set hub_pins {}
    foreach entry [lrange $ordered [expr {$hub * $tree_leaf_size * $tree_leaf_size}] \
        [expr {($hub + 1) * $tree_leaf_size * $tree_leaf_size - 1}]] {
      lappend hub_pins [lindex $entry 2]
    }
    lassign [centroid $hub_pins] x y
    set hub_buffer [new_clock_buffer ${lead_name}_hub$hub $hub_master $tap $x $y]
    lappend hub_inputs [$hub_buffer findITerm A]
    set hub_net [[$hub_buffer findITerm X] getNet]
    for {set group 0} {$group * $tree_leaf_size < [llength $hub_pins]} {incr group} {
      set group_pins [lrange $hub_pins [expr {$group * $tree_leaf_size}] [expr {($group + 1) * $tree_leaf_size - 1}]]
      lassign [centroid $group_pins] x y
      set leaf [new_clock_buffer ${lead_name}_leaf${hub}_$group $clock_buffer_master $hub_net $x $y]
      set leaf_net [[$leaf findITerm X] getNet]
      foreach pin $group_pins {
        lappend emptied [$pin getNet]
        $pin disconnect
        $pin connect $leaf_net
      }
    }
  }

  # SRAM BRANCH
  # The buffer stands just outside the halo in front of the pin, so that the SRAM sees a sharp edge, which its read
  # delay depends on, and the legalizer finds its row at hand.
  lassign [iterm_xy $clock_pin] x y
  set box [$inst getBBox]
  set clearance [expr {int(($macro_halo + 2.0) * [$block getDbUnitsPerMicron])}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $clearance}]
  } else {
    set y [expr {[$box yMax] + $clearance}]
  }
  set buffer [new_clock_buffer $lead_name $lead_master $tap $x $y]
  $clock_pin connect [[$buffer findITerm X] getNet]
  set sram_inputs [list [$buffer findITerm A]]

  # Behind a clock gate the registers sit deeper than a hub and a leaf, so while they come later than their aim by
  # more than half a buffer, the branch moves to the next earlier tap.
  estimate_parasitics -placement
  set tap_index 0
  while {[mean_arrival $captures] > $capture_target + $pad_step / 2 && $tap_index < [llength $taps] - 1} {
    incr tap_index
    set tap [lindex $taps $tap_index 1]
    foreach input [concat $hub_inputs $sram_inputs] {
      $input disconnect
      $input connect $tap
    }
    estimate_parasitics -placement
  }

  # TUNING
  # Buffers go in front of the SRAM's buffer while the pin is early by more than half a buffer, and in front of the
  # hubs while the registers are, or while the lead is short by as much, since that needs the registers later.
  set pads 0
  for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    if {[get_property [get_pins $name/A_CLK] arrival_max_rise] < $sram_target - $pad_step / 2} {
      set sram_inputs [list [[pad_inputs ${lead_name}_sram_pad$round $sram_inputs] findITerm A]]
    } elseif {[mean_arrival $captures] < $capture_target - $pad_step / 2 || [earliest_arrival $captures] \
        - [get_property [get_pins $name/A_CLK] arrival_max_rise] < $sram_clock_lead - $pad_step / 2} {
      set hub_inputs [list [[pad_inputs ${lead_name}_capture_pad$round $hub_inputs] findITerm A]]
    } else {
      break
    }
    incr pads
  }
  estimate_parasitics -placement
  set lead [expr {[earliest_arrival $captures] - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
  puts [format "SRAM clock lead %s: tap %s, %d hubs, %d pads, %d capture registers, lead %.3f ns" $name \
    [$tap getName] $hubs $pads [llength $captures] $lead]
  record_figure sram_lead_[string map {. _} [lindex [split $name .] end-1]] [format %.3f $lead]
}

# Tree buffers whose loads all moved to the new branches are removed, with their nets.
foreach net [lsort -unique $emptied] {
  if {[load_count $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set input_net [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    puts "removed the emptied tree buffer on [expr {$input_net ne "NULL" ? [$input_net getName] : "-"}]"
  }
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

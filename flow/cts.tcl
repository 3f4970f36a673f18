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

source [file join [file dirname [info script]] check_design.tcl]

set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set insertion_limit 3.0
set skew_limit 0.6
set fanout_limit 8

load_design $design $corner

# TREE
set largest [largest_sink_net [all_registers -clock_pins]]
set tree_built [expr {$largest <= $fanout_limit}]
read_constraints [split $::env(CHECK_SDC)] $tree_built
set parasitics [load_parasitics]
set sinks [clock_sinks clk]
if {[llength $sinks] == 0} {
  give_up "clock sinks $corner: no register or SRAM clock pin on clk in $design"
}
puts "NOTE  design $design, corner $corner, $parasitics"

if {!$tree_built} {
  item 0 "clock tree $corner: not built, one net drives $largest register clock pins, so insertion delay and skew cannot be measured (the clock is ideal in this database)"
  item 0 "clock insertion $corner: not measured"
  item 0 "clock skew $corner: not measured"
  finish
}
item 1 "clock tree $corner: built, at most $largest sinks on a net"

# ARRIVALS
# The tree is judged at its nominal delay on the rising edge, so the on-chip variation derates come off. Every sink
# counts, SRAM clock pins included. The caps of the specification hold for both clocks.
unset_timing_derate

foreach clock {clk hclk} {
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    item 0 "clock sinks $clock $corner: no register or SRAM clock pin"
    continue
  }
  set latest -1.0
  set earliest 1e9
  set total 0.0
  set srams 0
  set missing {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      lappend missing [get_full_name $pin]
      continue
    }
    set total [expr {$total + $arrival}]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      incr srams
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {[llength $missing] > 0} {
    item 0 "clock arrival $clock $corner: [llength $missing] sinks have no arrival, first [lindex $missing 0]"
    continue
  }

  # FIGURES
  # clk keeps the figure names that the records use.
  set name [expr {$clock eq "clk" ? "clock" : "hclk"}]
  set mean [expr {$total / [llength $sinks]}]
  set skew [expr {$latest - $earliest}]
  puts "NOTE  $clock $corner: [llength $sinks] sinks, $srams of them SRAM clock pins, mean arrival [ns $mean] ns"
  puts "FIGURE ${name}_insertion_${corner}_ns [ns $latest]"
  puts "FIGURE ${name}_insertion_mean_${corner}_ns [ns $mean]"
  puts "FIGURE ${name}_insertion_min_${corner}_ns [ns $earliest]"
  puts "FIGURE ${name}_skew_${corner}_ns [ns $skew]"
  item [expr {$latest <= $insertion_limit}] \
    "clock insertion $clock $corner: [ns $latest] ns at $latest_pin, mean [ns $mean] ns (limit $insertion_limit)"
  item [expr {$skew <= $skew_limit}] \
    "clock skew $clock $corner: [ns $skew] ns, earliest [ns $earliest] ns at $earliest_pin (limit $skew_limit)"
  if {$clock ne "clk"} {
    continue
  }

  # SRAM LEAD
  # Each SRAM clock pin against the mean arrival of the registers that capture its read data. The lead is designed
  # in, and the skew above already counts it.
  foreach sram [get_cells * -filter "ref_name == $sram_master"] {
    set name [get_full_name $sram]
    set captures {}
    foreach dout [get_pins $name/A_DOUT*] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $dout] -filter "direction == input"] {
        if {[string match */D [get_full_name $load]]} {
          lappend captures [get_pins [get_full_name [get_cells -of_objects $load]]/CLK]
        }
      }
    }
    if {[llength $captures] == 0} {
      item 0 "SRAM lead $corner: no capture register on the read data of $name"
      continue
    }
    set total 0.0
    set earliest 1e9
    foreach pin $captures {
      set arrival [get_property $pin arrival_max_rise]
      set total [expr {$total + $arrival}]
      set earliest [expr {min($earliest, $arrival)}]
    }
    set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set lead [expr {$earliest - $clock_arrival}]
    set mean_lead [expr {$total / [llength $captures] - $clock_arrival}]
    set short [lindex [split $name .] end-1]
    puts "NOTE  SRAM lead $corner: $name [ns $lead] ns ahead of the earliest of its [llength $captures] capture registers,\
      [ns $mean_lead] ns ahead of their mean"
    puts "FIGURE sram_lead_${short}_${corner}_ns [ns $lead]"
  }

  # CLOCK GATES
  # The gates are clocked ahead of their flops on purpose and are not sinks; their enables are judged by the stall check.
  set gate_arrivals {}
  foreach gate [get_cells * -filter "ref_name == sg13g2_slgcp_1"] {
    lappend gate_arrivals [get_property [get_pins [get_full_name $gate]/CLK] arrival_max_rise]
  }
  if {[llength $gate_arrivals] > 0} {
    set gate_arrivals [lsort -real $gate_arrivals]
    puts "NOTE  clock gates $corner: [llength $gate_arrivals] on clk, clocked from [ns [lindex $gate_arrivals 0]] to [ns [lindex $gate_arrivals end]] ns"
    puts "FIGURE clock_gate_earliest_${corner}_ns [ns [lindex $gate_arrivals 0]]"
    puts "FIGURE clock_gate_latest_${corner}_ns [ns [lindex $gate_arrivals end]]"
  }
}
finish

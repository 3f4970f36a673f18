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
}
finish

source [file join [file dirname [info script]] check_design.tcl]

set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set sdc_files [split $::env(CHECK_SDC)]
set fanout_limit 8

# CLOCK PATH LIMITS
# The limits are taken as the constraints give them, with their objects evaluated, by catching the command as it is
# read. Only limits with -clock_path count here.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set objects {}
    foreach word $args {
      if {[string index $word 0] eq "-"} {
        continue
      }
      if {$value eq "" && [string is double -strict $word]} {
        set value $word
      } else {
        lappend objects {*}$word
      }
    }
    foreach clock $objects {
      lappend ::clock_limits [get_name $clock] $value
    }
  }
  sdc_set_max_transition {*}$args
}

load_design $design $corner
set largest [largest_sink_net [all_registers -clock_pins]]
set tree_built [expr {$largest <= $fanout_limit}]
read_constraints $sdc_files $tree_built

# The specification's 150 ps at register clock pins at the typical corner is part of the sign-off's clock check,
# so it is not measured again here.
if {$corner eq "typ"} {
  puts "NOTE  clock-pin slew at the typical corner against 150 ps is judged by the sign-off's clock check"
}

if {[llength $clock_limits] == 0} {
  puts "NOTE  mode $mode: the constraints ($sdc_files) set no slew limit on clock paths (set_max_transition -clock_path),\
    so there is nothing to measure in this mode"
  finish
}
set parasitics [load_parasitics]
puts "NOTE  design $design, mode $mode, corner $corner, $parasitics"
if {!$tree_built} {
  puts "NOTE  no clock tree in this database: one net drives $largest register clock pins"
}

# CLOCK NETWORK
# Walks from the clock's source through buffers, inverters, muxes and clock gates. A register or SRAM clock pin
# ends a branch, and every pin on the way is read.
proc is_clock_cell {cell} {
  set master [get_property $cell ref_name]
  return [regexp {^sg13g2_(buf_|inv_|mux2_|mux4_|dlygate|slgcp_|lgcp_)} $master]
}

proc clock_network_pins {source_pins} {
  set seen {}
  set pins {}
  set front $source_pins
  while {[llength $front] > 0} {
    set next {}
    foreach pin $front {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        lappend pins $load
        set cell [get_cells -of_objects $load]
        if {[is_clock_cell $cell]} {
          foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            lappend pins $out
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return $pins
}

# SLEW
dict for {clock_name limit} $clock_limits {
  set clock [get_clocks $clock_name]
  set sources [get_property $clock sources]
  set worst -1.0
  set count 0
  set over 0
  foreach pin [clock_network_pins $sources] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      continue
    }
    incr count
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    item 0 "clock slew $clock_name $mode $corner: no pin of the clock network has a slew"
    continue
  }
  puts "FIGURE clock_path_slew_${clock_name}_${mode}_${corner}_ps [format %.0f [expr {$worst * 1000}]]"
  item [expr {$over == 0}] "clock slew $clock_name $mode $corner: worst [ns $worst] ns at $worst_pin,\
    $over of $count pins over the limit of $limit ns"
}
finish

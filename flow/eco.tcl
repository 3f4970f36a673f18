source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/report.tcl
source $flow_dir/extract.tcl

# The routed database is timed on its own extraction, as the route stage left it, with both corners loaded.
set ::clock_tree_built 1
load_stage 6_route {slow fast}
set_propagated_clock [all_clocks]
set_thread_count $place_threads
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/6_route_$corner.spef
}
report_stage 6_eco_before

# CELLS AND NETS BEFORE REPAIR
# A net is rerouted when its pins change: a cell added, removed, resized or moved on it.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set before [$net getName] [net_pins $net]
  }
}
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged [$inst getName]
  }
}

# FREE RESET LOADS FOR THE SPARE FLOPS
# A spare flop that replaces a register with a reset joins the reset tree of its clock. Where a net of that tree
# comes within spare_distance of a spare flop group but every such net already has the kit's 8 loads, the nearest
# one is split: a buffer takes the half of its loads nearest the group, so both nets keep free loads.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_of_pin {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[[$inst getMaster] getName] in $::clock_gate_cells ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

set reach [expr {round($spare_distance * [$block getDbUnitsPerMicron])}]
set reset_nets {clk {} hclk {}}
set spare_groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_map] && [[$inst getMaster] getName] ne $spare_flop} {
    continue
  }
  set clock [clock_of_pin [$inst findITerm CLK]]
  if {$clock ni {clk hclk}} {
    continue
  }
  if {[regexp {^spare_([a-z]+[0-9]*)_[0-9]+$} [$inst getName] match group]} {
    dict lappend spare_groups "$group $clock" [inst_centre $inst]
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  dict set reset_nets $clock $net 1
}

# Only the tree behind most of a clock's reset pins counts, found by climbing each net through its buffers.
proc reset_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

foreach clock {clk hclk} {
  set roots {}
  foreach net [dict keys [dict get $reset_nets $clock]] {
    dict lappend roots [reset_root $net] $net
  }
  set largest {}
  dict for {root nets} $roots {
    # Registers without a reset have RESET_B held high by a tie cell, through a buffer tree of its own.
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength $nets] > [llength $largest]} {
      set largest $nets
    }
  }
  dict set reset_nets $clock [dict create {*}[concat {*}[lmap net $largest {list $net 1}]]]
}

proc net_load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set reset_taps 0
dict for {key points} $spare_groups {
  lassign $key group clock
  set x [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  set nearest_full NULL
  set nearest_full_distance 0
  set free_near 0
  foreach net [dict keys [dict get $reset_nets $clock]] {
    set distance -1
    foreach iterm [$net getITerms] {
      lassign [inst_centre [$iterm getInst]] px py
      set gap [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < 0 || $gap < $distance} {
        set distance $gap
      }
    }
    if {$distance < 0 || $distance > $reach} {
      continue
    }
    if {[llength [net_load_pins $net]] < 8} {
      set free_near 1
      break
    }
    if {$nearest_full eq "NULL" || $distance < $nearest_full_distance} {
      set nearest_full $net
      set nearest_full_distance $distance
    }
  }
  if {$free_near || $nearest_full eq "NULL"} {
    continue
  }
  set by_distance {}
  foreach iterm [net_load_pins $nearest_full] {
    lassign [inst_centre [$iterm getInst]] px py
    lappend by_distance [list [expr {abs($px - $x) + abs($py - $y)}] $iterm]
  }
  set moved [lmap item [lrange [lsort -integer -index 0 $by_distance] 0 3] {lindex $item 1}]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $reset_tap_buffer] reset_tap_$group]
  set tap_net [odb::dbNet_create $block reset_tap_${group}_loads]
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [inst_centre [$iterm getInst]] px py
    incr sum_x $px
    incr sum_y $py
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $nearest_full
  [$tap findITerm X] connect $tap_net
  $tap setLocation [expr {$sum_x / 4}] [expr {$sum_y / 4}]
  $tap setPlacementStatus PLACED
  puts "eco: reset tap for spare group $group ($clock) on [$nearest_full getName], 4 loads moved"
  incr reset_taps
}
global_connect
record_figure reset_taps $reset_taps

# SRAM READ TRIM
# The tree stage tunes each SRAM's lead on placement estimates. An SRAM whose read has less setup slack at its
# capture registers than the routed timing's spread against the sign-off (0.057 ns on layout L4) gets one buffer more
# in front of the hubs of its capture branch, which moves the registers a buffer later and lengthens the lead by as
# much. The registers' own paths onward have several tenths of a nanosecond to spare (layout L13: 0.75 ns at least).
set sram_read_margin 0.06
set read_trims 0
set trimmed_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  set worst 1e9
  foreach dout [get_pins $name/A_DOUT*] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $dout] -filter "direction == input"] {
      if {[string match */D [get_full_name $load]]} {
        set worst [expr {min($worst, [get_property $load slack_max])}]
      }
    }
  }
  if {$worst >= $sram_read_margin} {
    continue
  }
  set hub_pins {}
  foreach hub [$block getInsts] {
    if {[string match "clkbuf_lead_[string map {. _} $name]_hub*" [$hub getName]]} {
      lappend hub_pins [get_full_name [get_pins [$hub getName]/A]]
    }
  }
  if {![llength $hub_pins]} {
    error "eco: no capture branch hub for $name"
  }
  set feed [[[$block findInst [lindex [split [lindex $hub_pins 0] /] 0]] findITerm A] getNet]
  set pad_name clkbuf_lead_[string map {. _} $name]_trim
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $hub_pins] -buffer_name $pad_name \
    -net_name clknet_lead_[string map {. _} $name]_trim
  lappend trimmed_nets $feed [[[$block findInst [lindex [split [lindex $hub_pins 0] /] 0]] findITerm A] getNet]
  puts [format "eco: %s read at %.3f ns, a buffer in front of its %d capture hubs" $name $worst [llength $hub_pins]]
  incr read_trims
}
record_figure sram_read_trims $read_trims

# REPAIR
# Slew, load and fanout first, then setup and hold.
# The kit's slew limits let a weak gate drive a long wire with a slow edge, which the sign-off's delay calculation
# reads later than the flow's (layout L2: a nand4_1 into 91 fF with a 1.64 ns edge, 0.45 ns later on the window's
# operand path, which missed by 0.073 ns). Every signal edge is held under data_slew_cap here.
# The margins come from the spread between this stage's timing and the sign-off's on layout L4's 100 worst setup and
# 100 worst hold ends, with the extraction done as the sign-off does it. Setup: the routed timing read at most 0.057
# ns more than the sign-off's (mean and three deviations), and a path repaired on global-route estimates up to 0.037
# ns more. Hold: 0.015 ns routed, up to 0.090 ns on global-route estimates.
set eco_setup_margin 0.10
set eco_hold_margin 0.10
global_route -start_incremental
set_max_transition $data_slew_cap [current_design]
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# A hold buffer that found no room beside an SRAM can drive the SRAM's pin over a long wire (layout N6: 0.633 ns into
# u_line5's A_DIN[10] from 400 um away, limit 0.595 ns), so slew and load are repaired once more after hold, and hold
# after that.
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -hold -hold_margin $eco_hold_margin

# The second hold repair can leave a weak hold buffer on a long wire into an SRAM pin again (layout L2: a buf_1 into
# u_line6's A_ADDR[1], 81 fF, 0.81 ns against the SRAM's 0.595 ns at sign-off), so slew is repaired once more, and
# the SRAM inputs that this leaves short of hold get their delay cells beside the pin below.
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin

# SRAM INPUT HOLD
# The interface band along an SRAM's pin edge is a region of its registers, and the legalizer moves a new cell that is
# no member out of it. Hold repair's delay cells for an SRAM input therefore stand 50 um or more from the pin, at the
# edge of the spine in rows 70 to 80% full or in the middle of a channel, and slew repair later splits the long wire
# behind a weak delay cell and takes most of its delay back (layout N7: u_line2's A_DIN[55] at +0.006 ns). An SRAM
# input still short of the hold margin gets a delay cell beside its own pin, made a member of the band, whose rows are
# about 20% full.
set sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [regexp {^A_(DIN|BM|ADDR|WEN|MEN|REN)} [[$iterm getMTerm] getName]]} {
      lappend sram_inputs $iterm
    }
  }
}

proc beside_pin {iterm} {
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
  set step [expr {$::macro_halo + 2.0}]
  if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
    return [list $x [expr {[$macro yMin] / $dbu - $step}]]
  }
  return [list $x [expr {[$macro yMax] / $dbu + $step}]]
}

# Each cell grows from the smallest delay cell until hold has its margin, and shrinks again while setup lacks its
# own. One dlygate4sd3 gives about 0.24 ns at the fast corner, and a second cell goes on a pin that misses by more.
set sram_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set sram_delay_cells_max 2
set sram_delay_cells_added 0
set sram_inputs_short 0
foreach iterm $sram_inputs {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set band [$block findRegion "[[$iterm getInst] getName]_interface"]
  if {$band eq "NULL"} {
    error "eco: no interface region for [[$iterm getInst] getName]"
  }
  set added 0
  while {[get_property $pin slack_min] < $eco_hold_margin && $added < $sram_delay_cells_max} {
    set cell [insert_buffer -buffer_cell [lindex $sram_delay_cells 0] -load_pins $pin -location [beside_pin $iterm] \
      -buffer_name sram_hold -net_name sram_hold]
    $band addInst [$block findInst [get_full_name $cell]]
    set size 0
    while {[get_property $pin slack_min] < $eco_hold_margin && $size < [llength $sram_delay_cells] - 1} {
      replace_cell $cell [lindex $sram_delay_cells [incr size]]
    }
    while {[get_property $pin slack_max] < $eco_setup_margin && $size > 0} {
      replace_cell $cell [lindex $sram_delay_cells [incr size -1]]
    }
    if {[get_property $pin slack_max] < $eco_setup_margin} {
      remove_buffers [list [get_full_name $cell]]
      break
    }
    incr added
  }
  incr sram_delay_cells_added $added
  if {[get_property $pin slack_min] < $eco_hold_margin} {
    set slack [format %.3f [get_property $pin slack_min]]
    puts "eco: [get_full_name $pin] keeps $slack ns of hold with $added delay cells"
    incr sram_inputs_short
  }
}
puts "eco: $sram_delay_cells_added delay cells beside SRAM inputs"
record_figure sram_delay_cells $sram_delay_cells_added
record_figure sram_inputs_short $sram_inputs_short

# Only new and resized cells move while they are legalized.
# A cell that repair removed is no longer found.
set locked {}
foreach name $unchanged {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO REROUTE
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
# The clock nets of the read trims are rerouted too.
lappend touched {*}$trimmed_nets
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
record_figure eco_nets_rerouted [llength $touched]
global_route -end_incremental -congestion_report_file $reports_dir/6_eco_congestion.rpt

set channel [open $reports_dir/6_eco_congestion.rpt]
set overflow 0
foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
  incr overflow $tracks
}
close $channel
# The route stage judges the overflow before detailed routing; this is the incremental route's, for the record.
record_figure overflow_tracks $overflow

# DETAILED ROUTE
# The router keeps every wire that is still whole and routes the nets whose wires were taken off.
set violations_file $reports_dir/6_eco_drc.rpt
if {[llength $touched] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $violations_file -droute_time_limit $route_time_limit -verbose 1
  check_antennas
} else {
  detailed_route -check_only -output_drc $violations_file
}
save_stage 6_eco

# ROUTED TIMING
set timing_read [expr {![catch {
  extract_for_corners 6_eco
  report_stage 6_eco
  slack_figures 1
  report_check_types -max_slew -violators > $reports_dir/6_eco_slew.rpt
  set channel [open $reports_dir/6_eco_slew.rpt]
  record_figure slew_violations [regexp -all {VIOLATED} [read $channel]] "<= 0"
  close $channel
  foreach clock {clk hclk} {
    clock_figures $clock $clock_insertion_cap $clock_skew_cap
  }
} message]}]
if {!$timing_read} {
  puts "routed timing not read: $message"
}
record_figure routed_timing_read $timing_read ">= 1"
record_figure router_violations [router_violations $violations_file] "<= 0"
write_figures 6_eco

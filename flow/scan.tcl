source [file join [file dirname [info script]] settings.tcl]
load_stage 2_pdn
set_thread_count $place_threads

# FIRST PLACEMENT
# The chains are stitched by location, so the cells are placed once before.
global_placement -density $scan_place_density

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scan_masters [dict values $scan_map]

# NETLIST WALKS
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port that clocks a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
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
    if {[[$inst getMaster] getName] in $::clock_gate_cells} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[input_iterm $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Loads of a net, looking through buffers. A port counts as a load.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[net_loads $out]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads port
  }
  return $loads
}

# Driver of a net, looking through buffers.
proc net_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return NULL
}

# SPARE FLOPS
# They are made now, before the chains are ordered, so that they join a chain and the clock tree like any flop.
set clock_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    dict set clock_of $inst [clock_port [$inst findITerm CLK]]
  }
}
source $flow_dir/spares.tcl
spare_flops $clock_of

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk hclk}} {
    error "flop [$inst getName] is clocked from '$port'"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# SYNCHRONIZER FIRST STAGES
# A flop whose only load is the D pin of a flop on its own clock, and whose D does not come from a flop on that
# clock, is taken as a synchronizer's first stage. Its successor in the chain is that second stage, so the first
# stage never drives anything else and never ends a chain. Other flop pairs of this shape are kept together too.
set second_stage {}
foreach inst $flops {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    continue
  }
  set loads [net_loads [$q getNet]]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  if {$load eq "port" || [[$load getMTerm] getName] ne "D"} {
    continue
  }
  set next [$load getInst]
  if {![dict exists $domain $next] || [dict get $domain $next] ne [dict get $domain $inst]} {
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net ne "NULL"} {
    set driver [net_driver $d_net]
    if {$driver ne "NULL" && [dict exists $domain [$driver getInst]]
        && [dict get $domain [$driver getInst]] eq [dict get $domain $inst]} {
      continue
    }
  }
  dict set second_stage $inst $next
}
puts "scan: [llength $flops] flops, [dict size $second_stage] first stages kept with their next stage"

# UNITS
set follows {}
foreach next [dict values $second_stage] {
  dict set follows $next 1
}
set units {}
foreach inst $flops {
  if {[dict exists $follows $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  set box [$inst getBBox]
  dict lappend units [dict get $domain $inst] [list $members \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# CHAIN ORIGIN
proc pin_centre {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set scan_ports [port_names {scan_in* scan_out*}]
set origin_x 0.0
set origin_y 0.0
foreach name $scan_ports {
  lassign [pin_centre $name] x y
  set origin_x [expr {$origin_x + $x / [llength $scan_ports]}]
  set origin_y [expr {$origin_y + $y / [llength $scan_ports]}]
}

# CHAIN ORDER
# Chains are wedges around the scan pins at the south edge. Each runs out along one half of its wedge and back
# along the other, in bands of scan_band_width, so that both of its ends lie near the pins.
set pi [expr {acos(-1)}]

proc serpentine {units outward} {
  set keyed {}
  foreach unit $units {
    lassign $unit members x y
    set angle [expr {atan2($y - $::origin_y, $x - $::origin_x)}]
    set band [expr {int(hypot($x - $::origin_x, $y - $::origin_y) / $::scan_band_width)}]
    set along [expr {$band % 2 ? $::pi - $angle : $angle}]
    set key [expr {($outward ? $band : -$band) * 4.0 + $along}]
    lappend keyed [list $key $members]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend order {*}[lindex $item 1]
  }
  return $order
}

proc order_chains {units count} {
  set by_angle {}
  set total 0
  foreach unit $units {
    lassign $unit members x y
    lappend by_angle [list [expr {atan2($y - $::origin_y, $x - $::origin_x)}] $unit]
    incr total [llength $members]
  }
  set by_angle [lsort -real -index 0 $by_angle]

  set chains {}
  set taken 0
  set index 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set target [expr {round(double($total) * ($chain + 1) / $count)}]
    set wedge {}
    while {$index < [llength $by_angle] && $taken < $target} {
      set unit [lindex $by_angle $index 1]
      lappend wedge $unit
      incr taken [llength [lindex $unit 0]]
      incr index
    }
    set half [expr {[llength $wedge] / 2}]
    lappend chains [concat [serpentine [lrange $wedge 0 [expr {$half - 1}]] 1] \
      [serpentine [lrange $wedge $half end] 0]]
  }
  return $chains
}

# Chains 0 to 15 shift on clk and chain 16 on hclk. The clk wedges go to the scan pins from east to west.
set clk_indices {}
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  lappend clk_indices [list $chain [lindex [pin_centre "scan_in\[$chain\]"] 0]]
}
set clk_indices [lsort -real -decreasing -index 1 $clk_indices]
set chain_flops {}
foreach order [order_chains [dict get $units clk] $scan_chains_clk] item $clk_indices {
  dict set chain_flops [lindex $item 0] $order
}
set hclk_chain $scan_chains_clk
dict set chain_flops $hclk_chain [lindex [order_chains [dict get $units hclk] $scan_chains_hclk] 0]

# STITCHING
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output is tied low in the netlist, on a net that may carry the port's name and other tied pins. The port
# leaves that net, the net gives up the port's name, and a tie cell left with no load goes.
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[$net getName] eq [$bterm getName]} {
    $net rename "[string map {[ _ ] {}} [$net getName]]_tie"
  }
  if {[$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# In operation a scan output would show its last flop, which may have no reset. An AND with test_mode holds it low
# there, as the RTL does, and passes the chain in test mode.
set scan_out_gate [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode_net [port_net test_mode]

set report [open $reports_dir/3_scan_chains.txt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock flops "first ... last"]
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set order [dict get $chain_flops $chain]
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }
  set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set out [$block findBTerm "scan_out\[$chain\]"]
  release_port $out
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$gate findITerm X] connect $out_net
  $out connect $out_net
  set clock [expr {$chain == $hclk_chain ? "hclk" : "clk"}]
  puts $report [format "%-6d %-6s %7d  %s ... %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

save_stage 3_scan

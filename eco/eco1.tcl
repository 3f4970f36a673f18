source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/report.tcl

# The routed and filled database of release 1.0, timed on the extraction of its ECO stage.
set ::clock_tree_built 1
load_stage final {slow fast}
set_propagated_clock [all_clocks]
set_thread_count $place_threads
foreach corner {slow fast} {
  read_spef -corner $corner [setting ECO_SPEF $results_dir/6_eco.spef]
}
report_stage eco1_before
slack_figures 1
set ::figures [lmap line $::figures { regsub {^(\S+)} $line {\1_before} }]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]

# RELEASE 1.0 AS FOUND
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set eco_cells {}
set eco_nets {}
set touched_nets {}

# NETWORK QUERIES
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_centre {net} {
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [centre [$iterm getInst]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A signal is its root net, the first net behind a pin that no repeater drives, with the parity of the inverters on
# the way. Its copies are the nets that repeaters make of it.
proc signal_root {net} {
  set parity 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![is_repeater [$iterm getInst]]} {
      return [list $net $parity]
    }
    set inst [$iterm getInst]
    if {[is_inverter $inst]} {
      set parity [expr {1 - $parity}]
    }
    set net [pin_net $inst A]
  }
}

proc signal_copies {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    lappend found $item
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      set next [[$inst findITerm [expr {[is_inverter $inst] ? "Y" : "X"}]] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {[is_inverter $inst] ? 1 - $parity : $parity}]]
      }
    }
  }
  return $found
}

# The copy of a signal with the asked parity and a free load, nearest to a place.
proc tap {root parity place {strict 1}} {
  set best NULL
  set best_distance 0
  foreach item [signal_copies $root] {
    lassign $item net copy_parity
    if {$copy_parity != $parity || [load_count $net] >= $::tree_leaf_size} {
      continue
    }
    set gap [distance [net_centre $net] $place]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL" && $strict} {
    error "eco1: no copy of [$root getName] with parity $parity and a free load"
  }
  return $best
}

# A data signal without a copy of the asked parity gets a new inverter from the nearest copy of the other one.
proc signal_net {root parity place} {
  set net [tap $root $parity $place 0]
  if {$net ne "NULL"} {
    return $net
  }
  set source [tap $root [expr {1 - $parity}] $place]
  set net [add_net "eco1_[regsub -all {[^A-Za-z0-9]+} [$root getName] _]_n"]
  add_cell sg13g2_inv_1 "eco1_[regsub -all {[^A-Za-z0-9]+} [$root getName] _]_inv_gate" $place [list A $source Y $net]
  return $net
}

# The signal at a register's output, or at an input port, as a net near a place.
proc register_signal {name parity place} {
  return [signal_net [pin_net [find_inst $name] Q] $parity $place]
}

proc port_signal {name parity place} {
  return [signal_net [[$::block findBTerm $name] getNet] $parity $place]
}

# NEW CELLS
# Each new cell goes into the fill nearest its place: fill cells in its way are taken out and the rest of their
# span is filled again, so no cell of release 1.0 moves.
set rows {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set fill_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  set master [[ord::get_db] findMaster $name]
  lappend fill_masters [list [$master getWidth] $master]
}
set fills_removed 0
set fills_added 0
set spans {}

proc fill_span {y x0 x1 orient} {
  set x $x0
  foreach item $::fill_masters {
    lassign $item width master
    while {$x + $width <= $x1} {
      set inst [odb::dbInst_create $::block $master "ECO1_FILL_$::fills_added"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend ::rows $y [list $x [expr {$x + $width}] $inst]
      incr ::fills_added
      incr x $width
    }
  }
  if {$x != $x1} {
    error "eco1: fill span $x0 to $x1 at y $y is off the site grid"
  }
}

proc place_in_fill {inst place} {
  lassign $place x y
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {row_y fills} $::rows {
    set row_gap [expr {abs($row_y - $y)}]
    if {$best ne "" && $row_gap > [lindex $best 0]} {
      continue
    }
    # Runs of abutting fill cells are the free spans of the row.
    set spans {}
    set span {}
    foreach fill [lsort -integer -index 0 $fills] {
      if {[llength $span] && [lindex $fill 0] == [lindex $span 1]} {
        lset span 1 [lindex $fill 1]
      } else {
        if {[llength $span]} {
          lappend spans $span
        }
        set span [lrange $fill 0 1]
      }
    }
    if {[llength $span]} {
      lappend spans $span
    }
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set left [expr {$x0 + round(double($x - $width / 2 - $x0) / $::site_width) * $::site_width}]
      set left [expr {max($x0, min($left, $x1 - $width))}]
      set cost [expr {abs($left + $width / 2 - $x) + $row_gap}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $left]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no free span for [$inst getName]"
  }
  lassign $best cost row_y left
  set right [expr {$left + $width}]
  set kept {}
  set orient ""
  set spare {}
  foreach fill [dict get $::rows $row_y] {
    lassign $fill fx0 fx1 fill_inst
    if {$fx1 <= $left || $fx0 >= $right} {
      lappend kept $fill
      continue
    }
    set orient [$fill_inst getOrient]
    if {$fx0 < $left} {
      lappend spare [list $fx0 $left]
    }
    if {$fx1 > $right} {
      lappend spare [list $right $fx1]
    }
    odb::dbInst_destroy $fill_inst
    incr ::fills_removed
  }
  dict set ::rows $row_y $kept
  foreach span $spare {
    fill_span $row_y {*}$span $orient
  }
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  dict set ::spans $inst [list $row_y $left $width $orient]
}

# A cell that repair made wider leaves its span, which is filled again, and goes into the fill anew.
proc replace_if_resized {inst} {
  lassign [dict get $::spans $inst] row_y left width orient
  if {[[$inst getMaster] getWidth] == $width} {
    return
  }
  fill_span $row_y $left [expr {$left + $width}] $orient
  place_in_fill $inst [list [expr {$left + $width / 2}] $row_y]
}

# Cells are named NAME_gate, since a netlist may not give a cell and a net the same name.
proc add_cell {master name place connections} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name"
  }
  foreach {pin net} $connections {
    connect $inst $pin $net
  }
  place_in_fill $inst $place
  lappend ::eco_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched_nets $old
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

proc offset {place dx dy} {
  return [list [expr {[lindex $place 0] + round($dx * $::dbu)}] [expr {[lindex $place 1] + round($dy * $::dbu)}]]
}

# REFERENCE REGISTERS
# Each new flop takes clock, reset and scan enable from the trees that clock its neighbour in the same unit.
set ready_flop [find_inst {u_axis_in.ready_q$_DFF_PP0_}]
set error_flop [find_inst {u_ctrl.error_bits\[4\]$_DFF_PP0_}]
set irq_flop [find_inst {u_ctrl.irq$_DFF_PP0_}]
set rdata_flop [find_inst {u_bridge.comp_rdata\[5\]$_DFFE_PP_}]
set input_place [centre $ready_flop]
set ctrl_place [centre $error_flop]
set rdata_place [centre $rdata_flop]

# The clock net whose arrival at the slow corner is nearest the neighbour's, within reach, so that the new flop
# keeps the skew and the hold of its neighbours. The leaves near the neighbours are full, since the tree was built
# to the fanout limit, so any net of the tree with a free load may serve, and the flop is placed among its loads.
set leaf_reach 500.0
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin]]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text match late]} {
    error "eco1: no clk arrival at $pin"
  }
  return $late
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_leaf {reference place} {
  set target [clock_arrival [iterm_name [$reference findITerm CLK]]]
  set root [lindex [signal_root [pin_net $reference CLK]] 0]
  set best NULL
  set best_cost 0
  foreach item [signal_copies $root] {
    set net [lindex $item 0]
    set loads [load_count $net]
    if {$loads >= $::tree_leaf_size || $loads == 0 || [$net getBTermCount] > 0} {
      continue
    }
    set gap [expr {[distance [net_centre $net] $place] / double($::dbu)}]
    if {$gap > $::leaf_reach} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    set cost [expr {abs([clock_arrival [iterm_name $load]] - $target) + $gap / 1000.0}]
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    error "eco1: no clock net with a free load near [$reference getName]"
  }
  puts "eco1: a flop beside [$reference getName] takes [$best getName] (arrival [format %.3f $target] ns, cost [format %.3f $best_cost])"
  return $best
}

proc sink_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc same_trees {reference place} {
  set found [list CLK [clock_leaf $reference $place]]
  foreach pin {RESET_B SCE} {
    lassign [signal_root [pin_net $reference $pin]] root parity
    lappend found $pin [tap $root $parity $place]
  }
  return $found
}

# INPUT LINE POSITION
# mid_line is set by an accepted beat without tlast and cleared by one with it. A beat with tlast accepted while it
# is clear is a line of one beat.
set tready [[driver [[$block findBTerm s_axis_tready] getNet]] getInst]
if {![is_repeater $tready]} {
  error "eco1: s_axis_tready has no port buffer"
}
lassign [signal_root [pin_net $tready A]] tready_root tready_parity
set tready_net [tap $tready_root $tready_parity $input_place]
set tvalid_net [port_signal s_axis_tvalid 0 $input_place]
set tlast_net [port_signal s_axis_tlast 0 $input_place]
set tlast_low_net [port_signal s_axis_tlast 1 $input_place]

set accept_net [add_net eco1_accept]
set mid_line_net [add_net {u_axis_in.mid_line}]
set mid_line_next [add_net eco1_mid_line_next]
set last_accept_net [add_net eco1_last_accept]
set short_line_net [add_net eco1_short_line]

add_cell sg13g2_and2_1 eco1_accept_and_gate [offset $input_place 0 4] \
  [list A $tready_net B $tvalid_net X $accept_net]
add_cell sg13g2_mux2_1 eco1_mid_line_mux_gate [offset $input_place 4 4] \
  [list A0 $mid_line_net A1 $tlast_low_net S $accept_net X $mid_line_next]
set trees [same_trees $ready_flop $input_place]
add_cell sg13g2_sdfrbpq_1 {u_axis_in.mid_line$_DFFE_PP0P_} [sink_centre [dict get $trees CLK]] \
  [concat [list D $mid_line_next Q $mid_line_net] $trees]
add_cell sg13g2_and2_1 eco1_last_accept_and_gate [offset $input_place 0 8] \
  [list A $accept_net B $tlast_net X $last_accept_net]
add_cell sg13g2_nor2b_1 eco1_short_line_gate [offset $input_place 4 8] \
  [list A $mid_line_net B_N $last_accept_net Y $short_line_net]

# ERROR BIT 5
# The bit takes a write of 1 to ERROR bit 5 as a clear, and a short line in the same cycle wins over the clear.
proc address_bit {bit parity place} {
  return [register_signal "u_bridge.c_addr\\\[$bit\\\]\$_DFFE_PP_" $parity $place]
}
set write_net [register_signal {u_bridge.c_write$_DFFE_PP_} 0 $ctrl_place]
set read_net [register_signal {u_bridge.c_write$_DFFE_PP_} 1 $ctrl_place]
set start_net [register_signal {u_bridge.c_start$_DFF_PP0_} 0 $ctrl_place]
set wdata_net [register_signal {u_bridge.c_wdata\[5\]$_DFFE_PP_} 0 $ctrl_place]

set address_high_net [add_net eco1_error_address_high]
set address_low_net [add_net eco1_error_address_low]
set error_select_net [add_net eco1_error_select]
set keep_net [add_net eco1_error5_keep]
set error_next_net [add_net eco1_error5_next]
set error_net [add_net {u_ctrl.error_bits\[5\]}]

add_cell sg13g2_and4_1 eco1_error_address_high_gate [offset $ctrl_place -8 4] \
  [list A [address_bit 13 0 $ctrl_place] B [address_bit 12 0 $ctrl_place] C [address_bit 4 0 $ctrl_place] \
    D [address_bit 2 0 $ctrl_place] X $address_high_net]
add_cell sg13g2_nor2_1 eco1_error_address_low_gate [offset $ctrl_place -8 8] \
  [list A [address_bit 5 0 $ctrl_place] B [address_bit 3 0 $ctrl_place] Y $address_low_net]
add_cell sg13g2_and2_1 eco1_error_select_gate [offset $ctrl_place -4 4] \
  [list A $address_high_net B $address_low_net X $error_select_net]
add_cell sg13g2_nand4_1 eco1_error5_clear_gate [offset $ctrl_place -4 8] \
  [list A $error_select_net B $start_net C $write_net D $wdata_net Y $keep_net]
add_cell sg13g2_a21o_1 eco1_error5_next_gate [offset $ctrl_place 0 8] \
  [list A1 $keep_net A2 $error_net B1 $short_line_net X $error_next_net]
set trees [same_trees $error_flop $ctrl_place]
add_cell sg13g2_sdfrbpq_1 {u_ctrl.error_bits\[5\]$_DFF_PP0_} [sink_centre [dict get $trees CLK]] \
  [concat [list D $error_next_net Q $error_net] $trees]

# IRQ_STATUS.ERROR
# The OR of bits 0 to 4 is found as the gate behind error bit 0 whose output reaches the irq register within three
# gates. Bit 5 joins it at that input, so both the interrupt and the IRQ_STATUS read see it.
proc reaches {net target depth} {
  if {$depth < 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $target} {
      return 1
    }
    if {[regexp {\$_} [$inst getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches [$out getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set bit0_net [pin_net [find_inst {u_ctrl.error_bits\[0\]$_DFF_PP0_}] Q]
set any_error_pin ""
foreach iterm [$bit0_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [regexp {\$_} [$inst getName]]} {
    continue
  }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [reaches [$out getNet] $irq_flop 2]} {
      lappend any_error_pin $iterm
    }
  }
}
if {[llength $any_error_pin] != 1} {
  error "eco1: [llength $any_error_pin] gates of error bit 0 reach the irq register, expected one"
}
set any_error_pin [lindex $any_error_pin 0]
set any_error_gate [$any_error_pin getInst]
puts "eco1: error bits join at [$any_error_gate getName]/[[$any_error_pin getMTerm] getName]"
set bit0_or_net [add_net eco1_error_bit0_or_5]
add_cell sg13g2_or2_1 eco1_error_any_gate [offset [centre $any_error_gate] 0 4] \
  [list A $bit0_net B $error_net X $bit0_or_net]
connect $any_error_gate [[$any_error_pin getMTerm] getName] $bit0_or_net

# ERROR READ
# The bridge loads its read register from the register read while c_done is high. Bit 5 of an ERROR read is ORed
# in at that register's input, where bits of other reads are 0.
set done_net [register_signal {u_ctrl.c_done$_DFF_PP0_} 0 $rdata_place]
set rdata_next_net [pin_net $rdata_flop D]
set error_read_net [add_net eco1_error5_read]
set error_read_done_net [add_net eco1_error5_read_done]
set rdata_merged_net [add_net eco1_rdata5_next]
add_cell sg13g2_and3_1 eco1_error5_read_gate [offset $ctrl_place 0 12] \
  [list A $error_select_net B $read_net C $error_net X $error_read_net]
add_cell sg13g2_and2_1 eco1_error5_read_done_gate [offset $rdata_place -4 4] \
  [list A $done_net B $error_read_net X $error_read_done_net]
add_cell sg13g2_or2_1 eco1_rdata5_merge_gate [offset $rdata_place 0 4] \
  [list A $rdata_next_net B $error_read_done_net X $rdata_merged_net]
connect $rdata_flop D $rdata_merged_net

# SCAN
# Each new flop enters the clk chain of its nearest scan flop, just ahead of it, so the chain stays in order of
# place and its length grows by one.
proc chain_start {inst} {
  set flops 1
  set net [pin_net $inst SCD]
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return [list [[lindex [$net getBTerms] 0] getName] $flops]
    }
    set previous [$iterm getInst]
    if {[is_repeater $previous]} {
      set net [pin_net $previous A]
    } elseif {[$previous findITerm SCD] ne "NULL"} {
      incr flops
      set net [pin_net $previous SCD]
    } else {
      error "eco1: the chain through [$inst getName] meets [$previous getName]"
    }
  }
}

set clk_root [[$block findBTerm clk] getNet]
proc on_clk {inst} {
  return [expr {[lindex [signal_root [pin_net $inst CLK]] 0] eq $::clk_root}]
}

set chain_growth {}
foreach flop [list [find_inst {u_axis_in.mid_line$_DFFE_PP0P_}] [find_inst {u_ctrl.error_bits\[5\]$_DFF_PP0_}]] {
  set place [centre $flop]
  set next NULL
  set next_distance 0
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] || [$inst findITerm SCD] eq "NULL" || ![on_clk $inst]} {
      continue
    }
    set gap [distance [centre $inst] $place]
    if {$next eq "NULL" || $gap < $next_distance} {
      set next $inst
      set next_distance $gap
    }
  }
  lassign [chain_start $next] port length
  puts "eco1: [$flop getName] enters the chain from $port ahead of [$next getName], [format %.1f [expr {$next_distance / double($dbu)}]] um away"
  # The scan input comes through a cell of its own, so that hold repair can lengthen it without touching the chain
  # of release 1.0.
  set scan_net [add_net "eco1_[regsub -all {[^A-Za-z0-9]+} [$flop getName] _]_scan"]
  add_cell sg13g2_buf_1 "eco1_[regsub -all {[^A-Za-z0-9]+} [$flop getName] _]_scan_gate" $place \
    [list A [pin_net $next SCD] X $scan_net]
  connect $flop SCD $scan_net
  connect $next SCD [pin_net $flop Q]
  dict incr chain_growth $port
}

set chains_in [open [setting ECO_CHAINS $results_dir/reports/3_scan_chains.txt]]
set chains_out [open $reports_dir/eco1_scan_chains.txt w]
foreach line [split [string trimright [read $chains_in]] \n] {
  if {[scan $line "%d %s %d" chain clock flops] == 3 && [dict exists $chain_growth "scan_in\[$chain\]"]} {
    set line [format "%-6s %-6s %7d  %s" $chain $clock [expr {$flops + [dict get $chain_growth "scan_in\[$chain\]"]}] \
      [string range $line 23 end]]
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out

# REPAIR
# Every cell and net of release 1.0 is held as it is, so repair can only size and buffer what the ECO added. The
# margins are those of the flow's ECO stage.
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Cells that repair added go into the fill like the others.
foreach inst $eco_cells {
  replace_if_resized $inst
}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] || [string match ECO1_FILL_* [$inst getName]] || $inst in $eco_cells} {
    continue
  }
  place_in_fill $inst [centre $inst]
  lappend eco_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement -verbose

# ROUTE
# Only the nets whose pins changed lose their wires. The router keeps every other wire and routes these again.
set rerouted {}
foreach net $touched_nets {
  set name [$net getName]
  if {[dict exists $rerouted $name] || [$block findNet $name] eq "NULL"} {
    continue
  }
  dict set rerouted $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco1_congestion.rpt
set violations_file $reports_dir/eco1_drc.rpt
detailed_route -output_drc $violations_file -droute_time_limit $route_time_limit -verbose 1
set antenna_nets [check_antennas -report_file $reports_dir/eco1_antenna.rpt]
record_figure antenna_nets $antenna_nets "<= 0"
global_connect

# RECORD OF THE CHANGE
set record [open $reports_dir/eco1_changes.txt w]
foreach inst $eco_cells {
  puts $record "cell [$inst getName] [[$inst getMaster] getName] [lmap v [centre $inst] { format %.2f [expr {$v / double($dbu)}] }]"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $record "net $name"
}
close $record
record_figure eco_cells_added [llength $eco_cells]
record_figure eco_fill_removed $fills_removed
record_figure eco_fill_added $fills_added
record_figure eco_nets_rerouted [dict size $rerouted]
save_stage eco1

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
set out_root [file rootname [setting FLOW_OUT $results_dir/eco1.odb]]
write_verilog -remove_cells $physical_cells $out_root.v

# ROUTED TIMING
set timing_read [expr {![catch {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_root.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out_root.spef
  }
  report_stage eco1
  slack_figures 1
  foreach clock {clk hclk} {
    clock_figures $clock $clock_insertion_cap $clock_skew_cap
  }
} message]}]
if {!$timing_read} {
  puts "routed timing not read: $message"
}
record_figure routed_timing_read $timing_read ">= 1"
record_figure router_violations [router_violations $violations_file] "<= 0"
write_figures eco1

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/report.tcl

# The routed and filled database of release 1.2, timed on the extraction of its ECO stage.
set ::clock_tree_built 1
load_stage final {slow fast}
set_propagated_clock [all_clocks]
set_thread_count $place_threads
foreach corner {slow fast} {
  read_spef -corner $corner [setting ECO_SPEF $results_dir/6_eco.spef]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_max $tie_fanout_max
set map_rows {}
set changed_nets {}

# NETWORK QUERIES
proc fail {message} {
  error "eco2: $message"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_inst {net} {
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    fail "[$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [master_of $inst]]
}

# An SRAM pin on the net or behind its repeaters.
proc reaches_sram {net} {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[master_of $inst] eq $::sram_master} {
      return 1
    }
    if {[is_repeater $inst] && [output_net $inst] ne "NULL" && [reaches_sram [output_net $inst]]} {
      return 1
    }
  }
  return 0
}

# The nets of a register's repeater tree with their polarity, each as {net inverted}.
proc repeater_tree {net {inverted 0}} {
  set nets [list [list $net $inverted]]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      continue
    }
    set out [output_net $inst]
    if {$out ne "NULL"} {
      set flip [expr {[string match *inv* [master_of $inst]] ? !$inverted : $inverted}]
      lappend nets {*}[repeater_tree $out $flip]
    }
  }
  return $nets
}

# A net of the register's tree with the polarity asked for and a free load, with no SRAM pin on it or behind its
# repeaters, nearest the point.
proc tree_tap {register inverted point} {
  set best NULL
  set best_distance 1e9
  foreach entry [repeater_tree [output_net [find_inst $register]]] {
    lassign $entry net polarity
    if {$polarity != $inverted || [llength [loads $net]] >= $::fanout_max || [reaches_sram $net]} {
      continue
    }
    set distance [distance_um $point [centre [driver_inst $net]]]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no net of $register's tree (inverted $inverted) has a free load"
  }
  return $best
}

proc tree_registers {net depth} {
  set inst [driver_inst $net]
  set master [master_of $inst]
  if {[string match *dfrbp* $master]} {
    return [list [$inst getName]]
  }
  if {$depth == 0} {
    return [list ?]
  }
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend names {*}[tree_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $names]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    fail "$what: [$inst getName] is [master_of $inst], not $pattern"
  }
}

proc note_net {net} {
  if {[lsearch -exact $::changed_nets $net] < 0} {
    lappend ::changed_nets $net
  }
}

# SPARES
# A spare is taken by master, the nearest free one to the point that its new pins centre on.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z]+[0-9]*_[0-9]+$} [$inst getName]]} {
    dict lappend spares [master_of $inst] $inst
  }
}
set used_spares {}
# Spares left out, with the reason that a route of an earlier mapping gave. The router reaches a spare's pin through a
# via onto it, and held wires of other nets can leave that via no legal place.
set avoided_spares {
  spare_grid32_10 {a held Metal2 wire of another net runs over its B1 pin, where the only via onto that pin lands}
  spare_grid27_11 {the via onto its output lands 0.14 um from the via of a tie net on the next spare's input}
}
foreach {name reason} $avoided_spares {
  if {[$block findInst $name] eq "NULL"} {
    fail "no spare $name to leave out"
  }
  lappend used_spares $name
}

proc take_spare {master point} {
  set best NULL
  set best_distance 1e9
  foreach inst [dict get $::spares $master] {
    if {[lsearch -exact $::used_spares [$inst getName]] >= 0} {
      continue
    }
    set distance [distance_um $point [centre $inst]]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no free spare $master"
  }
  lappend ::used_spares [$best getName]
  $best setDoNotTouch 0
  return $best
}

proc mean_point {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A spare input leaves its tie for a net of the patch.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![string match *_tie [$old getName]]} {
      fail "[$inst getName]/$pin is on [$old getName], not on a tie"
    }
    # Tie nets are held from repair, so the hold is lifted for the change and put back.
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    note_net $old
  }
  if {[llength [loads $net]] >= $::fanout_max} {
    fail "[$net getName] has no free load for [$inst getName]/$pin"
  }
  $iterm connect $net
  note_net $net
}

proc new_output {inst name} {
  set iterm NULL
  foreach candidate [$inst getITerms] {
    if {[$candidate isOutputSignal]} {
      set iterm $candidate
    }
  }
  if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
    fail "[$inst getName] has no free output"
  }
  set net [odb::dbNet_create $::block $name]
  $iterm connect $net
  note_net $net
  return $net
}

# One row of the mapping table for each cell of the patch.
proc record_cell {cell function spare anchors} {
  set point [mean_point $anchors]
  lassign [centre $spare] x y
  set distance [distance_um $point [centre $spare]]
  set far 0
  foreach anchor $anchors {
    set far [expr {max($far, [distance_um [centre $anchor] [centre $spare]])}]
  }
  lappend ::map_rows [list $cell $function [master_of $spare] [$spare getName] \
    [format %.1f [expr {$x / double($::dbu)}]] [format %.1f [expr {$y / double($::dbu)}]] \
    [format %.1f $distance] [format %.1f $far]]
}

# ANCHORS IN RELEASE 1.2
# Every net that the patch joins is found from the registers that it comes from, and its structure is checked.
set run [find_inst {u_ctrl.run$_DFFE_PP0P_}]
set restart [find_inst {u_ctrl.restart$_DFF_PP0_}]
set read_bit [find_inst {u_bridge.comp_rdata[3]$_DFFE_PP_}]
set hold_copies {}
foreach copy {spine west east south} {
  lappend hold_copies [find_inst "u_stall.cond_${copy}\[0\]\$_SDFF_PP1_"]
}

# SLACK BEFORE THE PATCH
# The endpoints that the patch lengthens: the four core-hold copies and the bridge's read data bit 3.
proc path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
set channel [open $reports_dir/eco2_endpoints_before.txt w]
puts $channel [join {endpoint setup_slow_ns hold_fast_ns} \t]
foreach inst [list {*}$hold_copies $read_bit] {
  set pin [get_pins [string map {\[ \\[ \] \\]} "[$inst getName]/D"]]
  puts $channel [join [list [$inst getName]/D [path_slack -to $pin -corner slow -path_delay max] \
    [path_slack -to $pin -corner fast -path_delay min]] \t]
}
close $channel

# CTRL write strobe, active low: the input of restart's next-state gate that run's next-state logic reads too.
set restart_gate [driver_inst [pin_net $restart D]]
expect_master $restart_gate sg13g2_nor2_* "restart's next state"
set run_cone {}
set run_gate [driver_inst [pin_net $run D]]
foreach iterm [$run_gate getITerms] {
  if {[$iterm isInputSignal]} {
    lappend run_cone [[$iterm getNet] getName]
  }
}
set write_strobe_n NULL
foreach pin {A B} {
  set net [pin_net $restart_gate $pin]
  if {[lsearch -exact $run_cone [$net getName]] >= 0} {
    set write_strobe_n $net
  }
}
if {$write_strobe_n eq "NULL"} {
  fail "no CTRL write strobe shared by restart and run"
}

# No ERROR bit set, active high: the gate whose cone is exactly the six ERROR registers.
set no_error NULL
foreach iterm [loads [output_net [find_inst {u_ctrl.error_bits[0]$_DFF_PP0_}]]] {
  set inst [$iterm getInst]
  set out [output_net $inst]
  if {$out eq "NULL" || ![string match sg13g2_nor* [master_of $inst]]} {
    continue
  }
  set registers [tree_registers $out 2]
  if {[llength $registers] == 6 && [llength [lsearch -all -inline $registers {u_ctrl.error_bits*}]] == 6} {
    set no_error $out
  }
}
if {$no_error eq "NULL"} {
  fail "no gate gives NOR of the six ERROR bits"
}

# Core-hold next state: one net feeds the copy in the spine and the buffer to the other three.
set hold_next [pin_net [lindex $hold_copies 0] D]
foreach copy [lrange $hold_copies 1 end] {
  set net [pin_net $copy D]
  if {$net ne $hold_next && [pin_net [driver_inst $net] A] ne $hold_next} {
    fail "[$copy getName] is not fed from [$hold_next getName]"
  }
}

# Bridge read data bit 3: the next state is c_done ? !A2 : Q through an o21ai, so A2 is the read word's bit 3, low
# when set.
set read_gate [driver_inst [pin_net $read_bit D]]
expect_master $read_gate sg13g2_o21ai_* "comp_rdata\[3\]'s next state"
set read_bit_n [pin_net $read_gate A2]
if {[lsearch [tree_registers [pin_net $read_gate A1] 2] {u_ctrl.c_done*}] < 0} {
  fail "comp_rdata\[3\]'s next state is not loaded by c_done"
}

# Address and direction literals, taken from the repeater trees of the bridge's request registers.
set ctrl_point [centre $run]
set read_point [centre $read_bit]
set addr_low_n NULL
foreach iterm [loads [output_net [find_inst {u_bridge.c_addr[5]$_DFFE_PP_}]]] {
  set inst [$iterm getInst]
  if {[string match sg13g2_nor2_* [master_of $inst]] && [llength [loads [output_net $inst]]] < $fanout_max} {
    set other [pin_net $inst [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    foreach entry [repeater_tree [output_net [find_inst {u_bridge.c_addr[4]$_DFFE_PP_}]]] {
      if {[lindex $entry 0] eq $other && [lindex $entry 1] == 0} {
        set addr_low_n [output_net $inst]
      }
    }
  }
}
if {$addr_low_n eq "NULL"} {
  fail "no NOR of c_addr\[5\] and c_addr\[4\] with a free load"
}
set addr3_n [tree_tap {u_bridge.c_addr[3]$_DFFE_PP_} 1 $read_point]
set addr2_n [tree_tap {u_bridge.c_addr[2]$_DFFE_PP_} 1 $read_point]
set addr13 [tree_tap {u_bridge.c_addr[13]$_DFFE_PP_} 0 $read_point]
set addr12 [tree_tap {u_bridge.c_addr[12]$_DFFE_PP_} 0 $read_point]
set read_access [tree_tap {u_bridge.c_write$_DFFE_PP_} 1 $read_point]
set write_data [tree_tap {u_bridge.c_wdata[3]$_DFFE_PP_} 0 $ctrl_point]

# Reset: a net of the rst_clk_n tree, as on the control registers, with a free load.
set reset_net NULL
set reset_distance 1e9
foreach name {{u_ctrl.run$_DFFE_PP0P_} {u_ctrl.step_q$_DFF_PP0_} {u_ctrl.restart$_DFF_PP0_} {u_ctrl.irq$_DFF_PP0_}
              {u_ctrl.halted_q$_DFF_PP0_} {u_ctrl.irq_done$_DFFE_PP0P_}} {
  set net [pin_net [find_inst $name] RESET_B]
  if {[llength [loads $net]] < $fanout_max} {
    set distance [distance_um $ctrl_point [centre [find_inst $name]]]
    if {$distance < $reset_distance} {
      set reset_net $net
      set reset_distance $distance
    }
  }
}
if {$reset_net eq "NULL"} {
  fail "no net of the control registers' reset tree has a free load"
}

puts "eco2: write strobe [$write_strobe_n getName], no error [$no_error getName], hold next [$hold_next getName],\
  read bit 3 [$read_bit_n getName], address [$addr_low_n getName] [$addr3_n getName] [$addr2_n getName]\
  [$addr13 getName] [$addr12 getName], read [$read_access getName], write data [$write_data getName],\
  reset [$reset_net getName]"

# HOLD_ON_ERROR REGISTER
# A clk spare flop beside the control registers. It keeps its clock, scan enable and chain link, its D leaves the tie
# for the next-state mux and its RESET_B joins the control registers' reset.
set flop [take_spare $spare_flop $ctrl_point]
set hold_q [output_net $flop]
set chain_loads [llength [loads $hold_q]]
note_net $hold_q
$hold_q rename {u_ctrl.hold_on_error}
join_pin $flop RESET_B $reset_net
record_cell {u_ctrl.hold_on_error} "CTRL bit 3, reset by rst_clk_n" $flop [list $run [driver_inst $reset_net]]

# Next state: c_wdata[3] while CTRL is written, else the bit itself.
set anchors [list [driver_inst $write_data] [driver_inst $write_strobe_n] $flop]
set gate [take_spare sg13g2_mux2_1 [mean_point $anchors]]
join_pin $gate A0 $write_data
join_pin $gate A1 $hold_q
join_pin $gate S $write_strobe_n
set next [new_output $gate eco2_hold_on_error_next]
join_pin $flop D $next
record_cell eco2_hold_on_error_next "c_wdata\[3\] when CTRL is written, else the bit" $gate $anchors

# CORE HOLD
# hold_on_error AND any ERROR bit joins the core-hold next state ahead of its four copies.
set anchors [list [driver_inst $no_error]]
set gate [take_spare sg13g2_inv_1 [mean_point $anchors]]
join_pin $gate A $no_error
set any_error [new_output $gate eco2_any_error]
record_cell eco2_any_error "any ERROR bit set" $gate $anchors

set hold_loads [loads $hold_next]
set anchors [list [driver_inst $hold_next] {*}[lmap iterm $hold_loads {$iterm getInst}]]
set gate [take_spare sg13g2_a21o_1 [mean_point $anchors]]
foreach iterm $hold_loads {
  $iterm disconnect
}
note_net $hold_next
join_pin $gate A1 $hold_q
join_pin $gate A2 $any_error
join_pin $gate B1 $hold_next
set hold_out [new_output $gate eco2_core_hold_next]
foreach iterm $hold_loads {
  $iterm connect $hold_out
}
record_cell eco2_core_hold_next "core hold, or the bit with any ERROR bit" $gate $anchors

# READ DATA BIT 3
# A CTRL read returns the bit: the bridge's read data bit 3 (low when set) is cleared while the bit is set and the
# request reads CTRL (c_addr 13:12 = 3, 5:2 = 0, c_write low). nand4 of the select stands in as and4 and an inverter.
set anchors [list [driver_inst $addr_low_n] [driver_inst $addr3_n] [driver_inst $addr2_n] $flop]
set gate [take_spare sg13g2_and4_1 [mean_point $anchors]]
join_pin $gate A $hold_q
join_pin $gate B $addr_low_n
join_pin $gate C $addr3_n
join_pin $gate D $addr2_n
set word_hold [new_output $gate eco2_ctrl_word_hold]
record_cell eco2_ctrl_word_hold "the bit and c_addr 5:2 = 0" $gate $anchors

set anchors [list [driver_inst $addr13] [driver_inst $addr12] [driver_inst $read_access]]
set gate [take_spare sg13g2_and4_1 [mean_point $anchors]]
join_pin $gate A $word_hold
join_pin $gate B $addr13
join_pin $gate C $addr12
join_pin $gate D $read_access
set ctrl_read [new_output $gate eco2_ctrl_read_hold]
record_cell eco2_ctrl_read_hold "and c_addr 13:12 = 3 and a read" $gate $anchors

set anchors [list [driver_inst $ctrl_read]]
set gate [take_spare sg13g2_inv_1 [mean_point $anchors]]
join_pin $gate A $ctrl_read
set ctrl_read_n [new_output $gate eco2_ctrl_read_hold_n]
record_cell eco2_ctrl_read_hold_n "its inverse" $gate $anchors

set read_loads [loads $read_bit_n]
set anchors [list [driver_inst $read_bit_n] $read_gate]
set gate [take_spare sg13g2_and2_1 [mean_point $anchors]]
foreach iterm $read_loads {
  $iterm disconnect
}
note_net $read_bit_n
join_pin $gate A $read_bit_n
join_pin $gate B $ctrl_read_n
set read_out [new_output $gate eco2_read_data_3_n]
foreach iterm $read_loads {
  $iterm connect $read_out
}
record_cell eco2_read_data_3_n "read data bit 3, low when set" $gate $anchors

# CHECKS ON THE PATCH
if {[llength [loads $hold_q]] != $chain_loads + 3} {
  fail "the bit reaches [llength [loads $hold_q]] loads, expected its chain link and 3 gates"
}
foreach net $changed_nets {
  if {[llength [loads $net]] > $fanout_max} {
    fail "[$net getName] has [llength [loads $net]] loads"
  }
}

# UNROUTED CHANGED NETS
# Every net whose pins changed loses its wiring. The route stage wires them again with every other net held.
set names {}
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend names [$net getName]
}
set channel [open $results_dir/changed_nets.txt w]
puts $channel [join [lsort $names] \n]
close $channel

# MAPPING TABLE
set channel [open $reports_dir/eco2_map.txt w]
puts $channel [join {cell function spare_master spare x_um y_um from_anchor_centre_um farthest_anchor_um} \t]
foreach row $map_rows {
  puts $channel [join $row \t]
}
foreach {name reason} $avoided_spares {
  puts $channel "# left out: $name ([master_of [$block findInst $name]]), $reason"
}
close $channel

record_figure changed_nets [llength $changed_nets]
record_figure spare_cells [expr {[llength $used_spares] - [llength $avoided_spares] / 2}]
record_figure spares_left_out [expr {[llength $avoided_spares] / 2}]
write_db $results_dir/1_map.odb
write_def $results_dir/1_map.def
write_figures eco2_map

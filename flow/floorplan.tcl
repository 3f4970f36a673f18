source [file join [file dirname [info script]] settings.tcl]
set_thread_count $other_threads

# DESIGN
read_abstracts
read_libraries
read_verilog $netlist
link_design $design_name
read_timing_setup

# Synthesis buffers its nets by fanout alone. They go now, and placement and repair buffer by distance.
remove_buffers

# DIE AND ROWS
lassign $die_area die_x0 die_y0 die_x1 die_y1
initialize_floorplan -site $site -die_area $die_area -core_area [list \
  [expr {$die_x0 + $core_inset}] [expr {$die_y0 + $core_inset}] \
  [expr {$die_x1 - $core_inset}] [expr {$die_y1 - $core_inset}]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# TRACKS
# The tracks start at the core corner, so that every cell pin lies on one in both directions.
foreach layer $lower_track_layers {
  make_tracks $layer \
    -x_pitch $track_pitch_x -x_offset [expr {fmod($core_x0, $track_pitch_x)}] \
    -y_pitch $track_pitch_y -y_offset [expr {fmod($core_y0, $track_pitch_y)}]
}
make_tracks TopMetal1
# TopMetal2 belongs to the chip's power and gets no tracks, so nothing is routed there.
set_routing_layers -signal $signal_layers

# MACROS
proc find_sram {instance} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    if {[regexp "(^|\[/.\])${instance}(\[/.\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $::sram_master under $instance, expected one"
  }
  return [lindex $found 0]
}

set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]

set y $core_y1
foreach item $stack_sequence {
  if {$item eq "channel"} {
    set y [expr {$y - $channel_height}]
    continue
  }
  set y [expr {$y - $macro_height}]
  set slot_y($item) $y
}

set placed_srams 0
foreach {stack_x stack} [list $core_x0 $west_stack [expr {$core_x1 - $macro_width}] $east_stack] {
  foreach {slot instance} $stack {
    set inst [find_sram $instance]
    set orient [expr {[dict get $pins_facing $slot] eq "south" ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $stack_x $slot_y($slot)] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "macro $slot [$inst getName] at $stack_x $slot_y($slot) $orient"
    incr placed_srams
  }
}

set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    incr sram_count
  }
}
if {$sram_count != $placed_srams} {
  error "$sram_count instances of $sram_master, $placed_srams have a slot"
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set stack_bottom [expr {$slot_y(S5) - $macro_halo}]
set band_middle [expr {($core_y0 + $stack_bottom) / 2.0}]
set die_middle [expr {($die_x0 + $die_x1) / 2.0}]

proc span {middle width} {
  return [format "%.2f-%.2f" [expr {$middle - $width / 2.0}] [expr {$middle + $width / 2.0}]]
}

set pin_groups [list \
  left   [port_names {s_axis_*}] [span $band_middle $pin_span_side] \
  right  [port_names {m_axis_*}] [span $band_middle $pin_span_side] \
  top    [port_names {ahb_* irq hclk hresetn}] [span $die_middle $pin_span_host] \
  bottom [port_names {clk rst_n test_mode scan_en scan_in* scan_out*}] [span $die_middle $pin_span_test]]

set grouped {}
foreach {edge names range} $pin_groups {
  set_io_pin_constraint -pin_names $names -region $edge:$range
  lappend grouped {*}$names
}
foreach name [port_names *] {
  if {$name ni $grouped} {
    error "port $name has no edge"
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# SCAN FLOPS
source $flow_dir/scan_replace.tcl

# SRAM INTERFACE REGISTERS
# The read data is valid late in the cycle, so every register that captures it, and every register that drives an
# SRAM input directly, is held in a band along that SRAM's pin edge, beyond the halo.
proc is_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_map]}]
}

set band_um [expr {$interface_reach - $macro_halo}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set members {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [string match A_BIST* $pin] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
          lappend members [$load getInst]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
        lappend members [$driver getInst]
      }
    }
  }

  set box [$inst getBBox]
  set reach [expr {round($band_um * $dbu)}]
  set gap [expr {round($macro_halo * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set band [list [$box xMin] [expr {[$box yMin] - $gap - $reach}] [$box xMax] [expr {[$box yMin] - $gap}]]
  } else {
    set band [list [$box xMin] [expr {[$box yMax] + $gap}] [$box xMax] [expr {[$box yMax] + $gap + $reach}]]
  }
  set region [odb::dbRegion_create $block "[$inst getName]_interface"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$band
  foreach member [lsort -unique $members] {
    $region addInst $member
  }
  puts "region [$region getName]: [llength [lsort -unique $members]] registers"
}

save_stage 1_floorplan
report_design_area

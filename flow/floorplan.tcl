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
# Each stack's inner edge lies on a line of the global router's grid, so that the gcells along the spine's edges are
# free of the SRAMs and keep all their tracks. The outer edges stand back from the core edge by less than a gcell, and
# every macro stays on the vertical tracks.
set west_x [expr {floor((ceil(($core_x0 + $macro_width) / $gcell_pitch) * $gcell_pitch - $macro_width) / $track_pitch_x) * $track_pitch_x}]
set east_x [expr {floor(($core_x1 - $macro_width) / $gcell_pitch) * $gcell_pitch}]
foreach {stack_x stack} [list $west_x $west_stack $east_x $east_stack] {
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
# Every signal pin stands where release 1.1 has it, as read from the abstract that the frozen table of the sign-off
# starts from, so that the chip's LEF and pin map stay as they are. Release 1.0 placed them by edge: the sensor pins
# on the west edge of the south band, the output pins on its east edge, the host pins on the north edge of the spine,
# and the clock, reset and test pins at the centre of the south edge.
set stack_bottom [expr {$slot_y(S5) - $macro_halo}]
set pin_source [setting PIN_SOURCE $project_dir/signoff/pauillac_isp_1_1_abstract.def]
set channel [open $pin_source]
set pin_text [read $channel]
close $channel
set pin_section [string range $pin_text [string first "\nPINS " $pin_text] [string first "\nEND PINS" $pin_text]]
set source_dbu [lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} $pin_text] 1]

set placed_pins {}
foreach statement [split $pin_section ";"] {
  if {![regexp {^\s*-\s+(\S+)\s.*\+\s*USE\s+SIGNAL} $statement match name]} {
    continue
  }
  if {![regexp {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*\+\s*PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N} \
      $statement match layer x0 y0 x1 y1 x y]} {
    error "pin $name in $pin_source: no shape and placement read"
  }
  place_pin -pin_name $name -layer $layer -placed_status \
    -location [list [expr {($x + ($x0 + $x1) / 2.0) / $source_dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $source_dbu}]] \
    -pin_size [list [expr {($x1 - $x0) / double($source_dbu)}] [expr {($y1 - $y0) / double($source_dbu)}]]
  lappend placed_pins $name
}
foreach name [port_names *] {
  if {$name ni $placed_pins} {
    error "port $name has no pin in $pin_source"
  }
}
puts "pins: [llength $placed_pins] placed as in $pin_source"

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

# STALL COPIES
# Each copy of the stall condition registers sits in the middle of the region whose enables it drives: the spine
# north, channel B of each stack, and the top of the south band below the spine. Global placement keeps every other
# cell out of a region, so each box only holds the copy's four registers.
set spine_x0 [expr {$west_x + $macro_width}]
set spine_x1 $east_x
set spine_middle [expr {($spine_x0 + $spine_x1) / 2.0}]
set channel_b_middle [expr {($slot_y(S3) + $slot_y(S4) + $macro_height) / 2.0}]

proc square {x y} {
  return [list [expr {$x - 10}] [expr {$y - 10}] [expr {$x + 10}] [expr {$y + 10}]]
}

set stall_regions [list \
  spine [square $spine_middle [expr {($slot_y(S3) + $core_y1) / 2.0}]] \
  west  [square [expr {($core_x0 + $spine_x0) / 2.0}] $channel_b_middle] \
  east  [square [expr {($spine_x1 + $core_x1) / 2.0}] $channel_b_middle] \
  south [square $spine_middle [expr {$stack_bottom - 100}]]]
foreach {copy box} $stall_regions {
  set region [odb::dbRegion_create $block "stall_$copy"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_stall\\.cond_${copy}\\\\?\\\[" [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  if {$members != 4} {
    error "stall copy $copy: $members registers, expected 4"
  }
  puts "region stall_$copy: $box"
}

# STACK CORNERS
# The SRAM buses of S5 turn into the spine at the inner corners of the stacks. The rows below each corner's interface
# band stay empty up to the band itself, so that their horizontal tracks carry those buses.
set keepout_y1 [expr {$stack_bottom + $macro_halo - $interface_reach}]
set keepout_y0 [expr {$keepout_y1 - $corner_keepout_height}]
foreach {x0 x1} [list [expr {$spine_x0 - $corner_keepout_width}] $spine_x0 $spine_x1 [expr {$spine_x1 + $corner_keepout_width}]] {
  create_blockage -region [list $x0 $keepout_y0 $x1 $keepout_y1]
}

save_stage 1_floorplan
report_design_area

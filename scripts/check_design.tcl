# KIT
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source [file join [file dirname [file normalize [info script]]] corner_libraries.tcl]

# DESIGN
set top [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "pauillac_isp"}]

# RESULTS
set passed 0
set failed 0

proc item {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS  $text"
  } else {
    incr ::failed
    puts "FAIL  $text"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

# A check that cannot read its input fails rather than passing on nothing.
proc give_up {text} {
  item 0 $text
  finish
}

proc ns {value} {
  return [format %.3f $value]
}

# LOADING
# The design is a layout database (.odb), a DEF or a netlist (.v).
proc load_design {design corner} {
  if {![file exists $design]} {
    give_up "design: $design does not exist"
  }
  if {![dict exists $::corner_libraries $corner]} {
    give_up "corner: unknown corner '$corner'"
  }
  foreach library [dict get $::corner_libraries $corner] {
    read_liberty $library
  }

  switch [file extension $design] {
    .odb {
      read_db $design
    }
    .def {
      read_lef $::kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
      read_lef $::kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
      read_lef $::kit_ref/sg13g2_sram/lef/$::sram_master.lef
      read_def $design
    }
    .v {
      read_verilog $design
      link_design $::top
    }
    default {
      give_up "design: $design is neither a database, a DEF nor a netlist"
    }
  }
  set ::design_kind [file extension $design]
}

# Register clock pins of a clock, SRAM clock pins included.
proc clock_sinks {clock_name} {
  return [all_registers -clock $clock_name -clock_pins]
}

# A net that drives more clock sinks than the fanout limit of 8 allows has not been through the tree builder.
# Returns the largest sink count found on one net. Tied clock pins (the SRAMs' BIST clocks) are not sinks.
proc largest_sink_net {sinks} {
  set counts {}
  foreach pin $sinks {
    dict incr counts [get_full_name [get_nets -of_objects $pin]]
  }
  set largest 0
  dict for {net count} $counts {
    if {$count <= $largest} {
      continue
    }
    set tied 0
    foreach driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
      if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set tied 1
      }
    }
    if {!$tied} {
      set largest $count
    }
  }
  return $largest
}

# The constraints need ::clock_tree_built before they are read, so that the port budgets follow the tree.
proc read_constraints {sdc_files tree_built} {
  set ::clock_tree_built $tree_built
  foreach sdc $sdc_files {
    if {![file exists $sdc]} {
      give_up "constraints: $sdc does not exist"
    }
    read_sdc $sdc
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# PARASITICS
# A given SPEF wins. A routed database is extracted, a placed one estimated from placement, and a netlist has no
# wires. Returns the words that the checks print.
proc load_parasitics {} {
  global env
  if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
    # The flow writes a copy of its extraction for each corner, with the capacitance scaled as the sign-off scales it.
    # Without that copy the check fails, since the given file holds the typical scale.
    set spef $env(CHECK_SPEF)
    if {[info exists env(CHECK_CORNER)]} {
      set spef [file rootname $spef]_$env(CHECK_CORNER).spef
      if {![file exists $spef]} {
        give_up "parasitics: no $env(CHECK_CORNER) copy of $env(CHECK_SPEF) ($spef)"
      }
    }
    read_spef $spef
    return "parasitics from $spef"
  }
  if {$::design_kind eq ".v"} {
    return "no wire parasitics (netlist)"
  }
  source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    return "extracted parasitics"
  }
  estimate_parasitics -placement
  return "parasitics estimated from placement"
}

# Centre of an instance in um, or the empty list for a netlist without placement.
proc instance_centre {cell} {
  if {$::design_kind eq ".v"} {
    return {}
  }
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

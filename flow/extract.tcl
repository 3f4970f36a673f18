# ROUTED EXTRACTION
# As the sign-off does it: the kit's rules, the cut resistances of the kit's LEF, one extraction, and one SPEF for each
# corner that differs from the others only in its capacitance unit.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef_scales {slow 1.12 fast 0.88}

proc kit_cut_resistances {} {
  set values {}
  set layer ""
  set cut 0
  set channel [open $::tech_lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line match name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line match ohms]} {
      lappend values $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line match name] && $name eq $layer} {
      set layer ""
    }
  }
  close $channel
  if {[llength $values] == 0} {
    error "extract: no cut-layer resistance in $::tech_lef"
  }
  return $values
}

proc scale_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match value unit]} {
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$found} {
    error "extract: no *C_UNIT in $source"
  }
}

# STAGE.spef keeps the typical scale for the views and checks that read one file for every corner. The timer here
# reads STAGE_slow.spef and STAGE_fast.spef.
proc extract_for_corners {stage} {
  # The cut resistances are set again before every extraction. The databases of release 1.4 hold 2 ohm a cut (a tenth
  # of the LEF's), written there by wire estimates that were set without a corner, and extracted with it.
  set tech [ord::get_db_tech]
  foreach {layer ohms} [kit_cut_resistances] {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules

  set typical $::results_dir/$stage.spef
  write_spef $typical
  foreach {corner scale} $::spef_scales {
    set spef $::results_dir/${stage}_$corner.spef
    scale_spef $typical $spef $scale
    read_spef -corner $corner $spef
  }
}

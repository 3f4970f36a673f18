source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/report.tcl

# Release 1.2's slack at the SRAM pins that the ECO's finish stage lists behind its changed nets, on the released
# routed database and the extraction of its ECO stage, so that the record can set each pin's hold before and after.
set ::clock_tree_built 1
load_stage final {slow fast}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [setting ECO_SPEF $results_dir/6_eco.spef]
}

proc path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set source [open $::env(ECO_SRAM_PINS)]
set lines [split [string trim [read $source]] \n]
close $source
if {[lindex [lindex $lines 0] 0] ne "sram_pin" || [llength $lines] < 2} {
  error "eco2: $::env(ECO_SRAM_PINS) lists no SRAM pins"
}
set channel [open $::env(ECO_SRAM_BEFORE) w]
puts $channel [join {sram_pin hold_fast_ns setup_slow_ns} \t]
foreach line [lrange $lines 1 end] {
  set pin [lindex [split $line \t] 0]
  set sta_pin [get_pins [string map {\[ \\[ \] \\]} $pin]]
  if {[llength $sta_pin] != 1} {
    error "eco2: no pin $pin in release 1.2"
  }
  puts $channel [join [list $pin [path_slack -to $sta_pin -corner fast -path_delay min] \
    [path_slack -to $sta_pin -corner slow -path_delay max]] \t]
}
close $channel

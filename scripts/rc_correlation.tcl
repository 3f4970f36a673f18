set out_dir $::env(RC_OUT)
set label $::env(RC_LABEL)
set ::env(RESULTS_DIR) $out_dir
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/extract.tcl

# LIBRARIES
# The sign-off reads the standard cells' Liberty files from the platform folder, a revision older than the kit's.
# RC_CELL_LIBRARY_DIR, where given, puts its files of the same names in place of the flow's.
if {[setting RC_CELL_LIBRARY_DIR ""] ne ""} {
  foreach corner {slow fast} {
    set libraries [set ${corner}_libs]
    lset libraries 0 [file join $::env(RC_CELL_LIBRARY_DIR) [file tail [lindex $libraries 0]]]
    set ${corner}_libs $libraries
  }
}
read_libraries {slow fast}

# DESIGN
set ::clock_tree_built 1
read_db $::env(RC_DB)
# RC_ESTIMATE_SETUP, where given, takes the place of the flow's wire setup, as the platform's setRC.tcl did before.
if {[setting RC_ESTIMATE_SETUP ""] ne ""} {
  read_sdc $sdc_file
  source $::env(RC_ESTIMATE_SETUP)
} else {
  read_timing_setup
}
set_propagated_clock [all_clocks]

# PARASITICS
# An estimate (RC_ESTIMATE placement or global_routing), the flow's own extraction (RC_EXTRACT), or a SPEF for each
# corner.
if {[setting RC_ESTIMATE ""] ne ""} {
  estimate_parasitics -$::env(RC_ESTIMATE) -spef_file $out_dir/$label.spef
} elseif {[setting RC_EXTRACT 0]} {
  extract_for_corners $label
} else {
  read_spef -corner slow $::env(RC_SPEF_SLOW)
  read_spef -corner fast $::env(RC_SPEF_FAST)
}

# ENDPOINTS
# Each endpoint's worst path at the corner where the sign-off judged it: setup at slow, hold at fast.
proc end_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 1} {
    return $ports
  }
  error "rc_correlation: no single pin or port $name"
}

set channel [open $::env(RC_ENDPOINTS)]
set ends [split [string trim [read $channel]] \n]
close $channel

set result [open $out_dir/timing_$label.tsv w]
foreach line $ends {
  lassign [split $line \t] side name
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  set paths [find_timing_paths -to [end_object $name] -path_delay $side -corner $corner]
  if {[llength $paths] == 0} {
    puts $result [join [list $side $name "" none ""] \t]
    continue
  }
  set path [lindex $paths 0]
  set nets {}
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {[llength $net] == 1 && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  puts $result [join [list $side $name $start [format %.6f [get_property $path slack]] [join $nets " "]] \t]
}
close $result
puts "rc_correlation: [llength $ends] endpoints timed into $out_dir/timing_$label.tsv"

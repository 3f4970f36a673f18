set view $::env(VIEW)
set database $::env(VIEW_DB)
set out_dir $::env(VIEW_DIR)
set name [file rootname [file tail $database]]
set top pauillac_isp
file mkdir $out_dir

set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
source [file join [file dirname [file dirname [file normalize [info script]]]] flow extract.tcl]

# LIBRARIES
source [file join [file dirname [file normalize [info script]]] corner_libraries.tcl]
set corner slow
if {[info exists ::env(VIEW_CORNER)]} { set corner $::env(VIEW_CORNER) }
foreach library [dict get $corner_libraries $corner] {
  read_liberty $library
}
read_db $database

# Fill and decap cells carry no logic, so netlists leave them out.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

# VIEWS
switch $view {
  def {
    write_def $out_dir/$name.def
  }
  netlist {
    write_verilog -remove_cells $physical_cells $out_dir/$name.v
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
    write_verilog -remove_cells $physical_cells $out_dir/$top.v

    # The kit's extraction rules hold one nominal RC set. The hand-off SPEF is that set, extracted as the sign-off
    # does it, and each timing view writes a copy of it for its corner.
    foreach {layer ohms} [kit_cut_resistances] {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out_dir/$top.spef
  }
  timing {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    set corner_spef $out_dir/${top}_$corner.spef
    scale_spef $out_dir/$top.spef $corner_spef [dict get $spef_scales $corner]
    read_spef $corner_spef
    write_timing_model -library_name ${top}_${corner} -cell_name $top $out_dir/${top}_${corner}.lib
  }
  default {
    error "views: unknown VIEW $view"
  }
}

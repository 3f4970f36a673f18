# DESIGN
set design_name pauillac_isp
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results_dir [setting RESULTS_DIR $project_dir/build/flow]
set reports_dir [setting REPORTS_DIR $results_dir/reports]
set netlist [setting SYNTH_NETLIST_FILES $project_dir/build/synth/pauillac_isp.v]
set sdc_file [setting SDC_FILE $project_dir/constraints/pauillac_isp_func.sdc]
file mkdir $results_dir $reports_dir

# KIT
# The sign-off times the standard cells with the flow platform's Liberty files, which read faster than the kit's own
# newer release on deep paths (up to 0.17 ns on layout L4), so the flow repairs against the same files. The SRAM's
# views are the kit's. The platform folder gives nothing else.
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $kit_ref/sg13g2_sram/lef/$sram_master.lef
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
# The SRAM has no view at -40 C. Its -55 C view is taken for the fast corner, by role.
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set site CoreSite

# Clock gates stay as instantiated, and dfrbp_2 stays barred as in the kit's own flow.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2}

# THREADS
set place_threads 8
set other_threads 2

# FLOORPLAN
set die_area {0 0 2400 1920}
set core_inset 20
set channel_height 120                    ;# channels A and B
set gcell_pitch 7.2                       ;# the global router's grid, from the die origin
set macro_halo 10
set interface_reach 50                    ;# SRAM capture and write registers from the pin edge
set corner_keepout_width 200              ;# empty rows below each stack's inner corner
set corner_keepout_height 60

# Each stack from the north edge down, and the side on which each slot has its pins.
set stack_sequence {S1 channel S2 S3 channel S4 S5}
set pins_facing {S1 south S2 north S3 south S4 north S5 south}
set west_stack {S1 u_imem S2 u_line0 S3 u_line1 S4 u_line2 S5 u_line3}
set east_stack {S1 u_dmem S2 u_line4 S3 u_line5 S4 u_line6 S5 u_line7}

# TRACKS
# Metal1 to Metal5 get the cells' grid, 0.48 um across and 0.42 um along the rows, in both directions.
set track_pitch_x 0.48
set track_pitch_y 0.42
set lower_track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# POWER GRID
set rail_width 0.44
set row_strap_layer Metal5
set row_strap_width 1.8
set row_strap_pitch 60.48                 ;# 16 rows, straps between rails
set sram_strap_width 2.0
set sram_strap_pitch 20.0                 ;# every VDD! group below 38.8 um gets a VDD strap
set pin_strap_layer TopMetal1
set pin_strap_width 2.2
# Each TopMetal1 strap takes a stack of vias down to every Metal1 rail, which blocks Metal2 to Metal5 along it. At
# 100.8 um these walls were where global routing overflowed in the south band.
set pin_strap_pitch 201.6

# SCAN
set scan_enable_port scan_en
set scan_chains_clk 16
set scan_chains_hclk 1
set scan_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set scan_band_width 30

# SPARE CELLS
# Groups beside the units that later fixes touch most, and a staggered grid of groups over the rest of the rows, so
# that every cell lies within spare_distance (Manhattan) of a spare of each kind. The lattice and the reach that
# every row is held to stand below that distance by the spread of a group's own cells. A unit group holds two flops and a double share of the masters that
# ECO 1 used most, a grid group one of each.
set spare_distance 200                    ;# um
set spare_lattice 170                     ;# um
set spare_cover_reach 180                 ;# um, from each spare flop as placed
set spare_units {
  axisin  u_axis_in.*          clk
  axisout u_axis_out.*         clk
  ctrl    u_ctrl.*             clk
  bridge  u_bridge.comp_rdata* clk
  stall   u_stall.*            clk
  agu     u_agu*               clk
}
set spare_hclk_groups 2
set spare_flop sg13g2_sdfrbpq_1
set spare_unit_flops 2
set spare_grid_flops 1
set spare_unit_gates {
  sg13g2_and2_1  2
  sg13g2_or2_1   1
  sg13g2_nand2_1 1
  sg13g2_nor2_1  1
  sg13g2_xor2_1  1
  sg13g2_mux2_1  1
  sg13g2_and4_1  1
  sg13g2_a21o_1  1
  sg13g2_inv_1   2
  sg13g2_inv_4   1
  sg13g2_buf_1   2
  sg13g2_buf_4   1
}
set spare_grid_gates {
  sg13g2_and2_1  1
  sg13g2_or2_1   1
  sg13g2_nand2_1 1
  sg13g2_nor2_1  1
  sg13g2_xor2_1  1
  sg13g2_mux2_1  1
  sg13g2_and4_1  1
  sg13g2_a21o_1  1
  sg13g2_inv_1   1
  sg13g2_inv_4   1
  sg13g2_buf_1   1
  sg13g2_buf_4   1
}
set tie_fanout_max 8                      ;# the kit's fanout limit
set spare_guard_layer Metal2
set spare_guard_pad {0.21 0.29}           ;# um, the Via1 landing on Metal1
set spare_guard_gap 0.3                   ;# um between a guard and the nearest pin on its track
set reset_tap_buffer sg13g2_buf_2         ;# splits a full reset net beside a spare flop group

# PLACEMENT
set place_density 0.68
set scan_place_density 0.68

# CLOCK TREE
set clock_insertion_cap 3.0               ;# ns, at the slow and the fast corner
set clock_skew_cap 0.6
set tree_skew_aim 0.25                    ;# the SRAM clock lead and routing share the rest of the cap (0.15 took insertion to 4.1 ns)
set tree_leaf_size 8                      ;# the kit's fanout limit binds the tree too
set tree_buffer_distance 300              ;# um between buffers on the way up from the pin
set tree_buffers {sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set clock_gate_flops_max 6                ;# sg13g2_slgcp_1 is weak
set clock_buffer sg13g2_buf_8
set sram_clock_lead 0.32                  ;# ns at the slow corner, SRAM clock pin ahead of its capture registers
set sram_clock_buffer sg13g2_buf_8
set sram_skew_room 0.50                   ;# ns, latest register to earliest SRAM clock pin at the tree stage, derated
set hold_margin 0.1                       ;# hold into the SRAMs needs it at sign-off
set setup_margin 0.1                      ;# global-route estimates read setup up to 0.04 ns more than the sign-off (layout L4)

# ROUTING
set signal_layers Metal1-TopMetal1
# TopMetal1 has two tracks a gcell, and any cut rounds them down to one over the stacks. Run R4 left 100 tracks of
# global-route overflow with these, against 5,839 with the kit's usual 0.65, 0.5 and
# 0.15, and repair on the less crowded routes added 1,573 fewer cells.
set routing_adjustments {
  Metal1    0.70
  Metal2    0.30
  Metal3    0.20
  Metal4    0.05
  Metal5    0.05
  TopMetal1 0.00
}

set route_repair_margin 10                ;# percent of the slew and load limits, for the step to extracted wires
set data_slew_cap 1.0                     ;# ns, every signal edge after routing
set antenna_cell sg13g2_antennanp
set antenna_margin 20                     ;# percent below the kit's ratios
set route_time_limit 4800                 ;# s, a detailed route that has not closed by then stops with its violations

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# STAGE I/O
# Each stage leaves NAME VALUE lines in reports/STAGE.figures, with a bound where the stage must meet it.
set ::figures {}

proc record_figure {name value {bound ""}} {
  lappend ::figures [string trim "$name $value $bound"]
}

proc write_figures {stage} {
  set channel [open $::reports_dir/$stage.figures w]
  foreach line $::figures {
    puts $channel $line
  }
  close $channel
}

proc design_figures {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  record_figure cells $cells
  record_figure cell_area_mm2 [format %.4f [expr {$area / 1e6}]]
}

# One corner reads the slow views alone. Stages from the clock tree on read both corners and repair them together.
proc read_libraries {{corners slow}} {
  if {[llength $corners] == 1} {
    foreach lib [set ::${corners}_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_abstracts {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
}

proc read_timing_setup {} {
  read_sdc $::sdc_file
  source $::flow_dir/rc.tcl
  set_dont_use $::dont_use_cells
  foreach {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# FLOW_IN and FLOW_OUT, where given, take the place of a stage's own database names.
proc load_stage {stage {corners slow}} {
  read_libraries $corners
  read_db [setting FLOW_IN $::results_dir/$stage.odb]
  read_timing_setup
  set_routing_layers -signal $::signal_layers
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc save_stage {stage} {
  set database [setting FLOW_OUT $::results_dir/$stage.odb]
  write_db $database
  write_def [file rootname $database].def
  design_figures
  write_figures [file rootname [file tail $database]]
}

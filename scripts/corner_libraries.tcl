# LIBERTY FILES
# The views and the own checks read the sign-off's Liberty files, which the flow also reads (flow/settings.tcl): the
# flow platform's standard cells, revision 0.1.3. The kit's own release 0.1.4 reads deep paths up to 0.17 ns slower.
# The platform's SRAM files are the kit's, with one output limit written in another notation, so the flow's copy and
# these time the SRAM alike.
set liberty_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Standard cells first, since the first library sets the units. The SRAM has no view at -40 C, so its -55 C view
# stands for the fast corner.
set corner_libraries [dict create \
  slow [list $liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib $liberty_dir/${sram_master}_slow_1p08V_125C.lib] \
  typ  [list $liberty_dir/sg13g2_stdcell_typ_1p20V_25C.lib $liberty_dir/${sram_master}_typ_1p20V_25C.lib] \
  fast [list $liberty_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $liberty_dir/${sram_master}_fast_1p32V_m55C.lib]]

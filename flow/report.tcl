proc report_stage {stage} {
  set srams [get_cells -hierarchical -filter "ref_name == $::sram_master" *]

  # PATH GROUPS
  group_path -name sram_read -from $srams
  group_path -name sram_input -to $srams
  group_path -name port_input -from [all_inputs]
  group_path -name port_output -to [all_outputs]

  set summary $::reports_dir/${stage}_summary.rpt
  set paths $::reports_dir/${stage}_paths.rpt
  set ends $::reports_dir/${stage}_ends.rpt

  # SUMMARY
  report_worst_slack -max -digits 3 > $summary
  report_tns -max -digits 3 >> $summary
  report_worst_slack -min -digits 3 >> $summary
  report_tns -min -digits 3 >> $summary
  report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
  report_design_area >> $summary
  report_cell_usage >> $summary

  # PATHS
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $paths
  report_checks -path_delay max -group_path_count 60 -format end -digits 3 > $ends

  set channel [open $summary]
  puts [read $channel]
  close $channel
}

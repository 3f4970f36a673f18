name,figure,value
pauillac_isp,bench_bilinear_frame_pixels_per_cycle,3.563
pauillac_isp,bench_bilinear_line_setup_cycles,227
pauillac_isp,bench_bilinear_pixels_per_cycle,4
pauillac_isp,bench_chue_frame_pixels_per_cycle,2.768
pauillac_isp,bench_chue_line_setup_cycles,962
pauillac_isp,bench_chue_pixels_per_cycle,4
pauillac_isp,bench_conv3x3_cycles_per_quad,3
pauillac_isp,bench_demosaic_pixels_per_cycle,4
pauillac_isp,bench_line_setup_cycles,962
pauillac_isp,bench_median_frame_pixels_per_cycle,2.957
pauillac_isp,bench_median_line_setup_cycles,218
pauillac_isp,bench_median_pixels_per_cycle,4
pauillac_isp,cell_area_um2,2.13555e+06
pauillac_isp,core_area_um2,4.42412e+06
pauillac_isp,die_area_um2,4.608e+06
pauillac_isp,excepted_endpoints,358
pauillac_isp,exceptions,14
pauillac_isp,hold_slack_ns,0.068471
pauillac_isp,max_delays_ns,7.143
pauillac_isp,period_ns,7.143
pauillac_isp,power_mw,40.4559
pauillac_isp,setup_slack_ns,0.082808
pauillac_isp,synth_cells,118310
pauillac_isp,timed_endpoints,66110
pauillac_isp,wire_length_um,9.45691e+06
pauillac_isp_eco2,bench_bilinear_frame_pixels_per_cycle,3.563
pauillac_isp_eco2,bench_bilinear_line_setup_cycles,227
pauillac_isp_eco2,bench_bilinear_pixels_per_cycle,4
pauillac_isp_eco2,bench_chue_frame_pixels_per_cycle,2.768
pauillac_isp_eco2,bench_chue_line_setup_cycles,962
pauillac_isp_eco2,bench_chue_pixels_per_cycle,4
pauillac_isp_eco2,bench_conv3x3_cycles_per_quad,3
pauillac_isp_eco2,bench_demosaic_pixels_per_cycle,4
pauillac_isp_eco2,bench_line_setup_cycles,962
pauillac_isp_eco2,bench_median_frame_pixels_per_cycle,2.957
pauillac_isp_eco2,bench_median_line_setup_cycles,218
pauillac_isp_eco2,bench_median_pixels_per_cycle,4
pauillac_isp_eco2,cell_area_um2,2.07994e+06
pauillac_isp_eco2,core_area_um2,4.42412e+06
pauillac_isp_eco2,die_area_um2,4.608e+06
pauillac_isp_eco2,excepted_endpoints,358
pauillac_isp_eco2,exceptions,14
pauillac_isp_eco2,hold_slack_ns,0.008821
pauillac_isp_eco2,max_delays_ns,7.692
pauillac_isp_eco2,period_ns,7.692
pauillac_isp_eco2,power_mw,66.9309
pauillac_isp_eco2,setup_slack_ns,0.163459
pauillac_isp_eco2,synth_cells,119383
pauillac_isp_eco2,timed_endpoints,65936
pauillac_isp_eco2,wire_length_um,9.42271e+06

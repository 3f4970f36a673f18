name,figure,value
pauillac_isp,bench_chue_pixels_per_cycle,0.259
pauillac_isp,bench_conv3x3_cycles_per_quad,3
pauillac_isp,bench_demosaic_pixels_per_cycle,4
pauillac_isp,bench_median_pixels_per_cycle,4
pauillac_isp,cell_area_um2,2.039e+06
pauillac_isp,core_area_um2,4.80654e+06
pauillac_isp,die_area_um2,5e+06
pauillac_isp,excepted_endpoints,358
pauillac_isp,exceptions,14
pauillac_isp,hold_slack_ns,0.068687
pauillac_isp,max_delays_ns,7.692
pauillac_isp,period_ns,7.692
pauillac_isp,power_mw,66.8487
pauillac_isp,setup_slack_ns,0.111276
pauillac_isp,synth_cells,117656
pauillac_isp,timed_endpoints,64688
pauillac_isp,wire_length_um,9.46415e+06

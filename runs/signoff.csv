name,figure,value
corr_part,bench_frame_cycles,540
corr_part,cell_area_um2,321840
corr_part,core_area_um2,1.24699e+06
corr_part,die_area_um2,1.26345e+06
corr_part,excepted_endpoints,42
corr_part,exceptions,8
corr_part,hold_slack_ns,0.131311
corr_part,max_delays_ns,18.333
corr_part,period_ns,8.333
corr_part,power_mw,6.24225
corr_part,setup_slack_ns,0.77496
corr_part,synth_cells,18294
corr_part,timed_endpoints,9585
corr_part,wire_length_um,876423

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
xcor,bench_frame_cycles,540
xcor,cell_area_um2,112585
xcor,core_area_um2,7.41773e+06
xcor,die_area_um2,7.6527e+06
xcor,excepted_endpoints,1080
xcor,exceptions,24
xcor,hold_slack_ns,0.082595
xcor,max_delays_ns,58.333
xcor,period_ns,8.333
xcor,power_mw,33.3905
xcor,setup_slack_ns,1.93408
xcor,synth_cells,3592
xcor,timed_endpoints,5292
xcor,wire_length_um,649601

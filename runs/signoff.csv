name,figure,value
corr_part,bench_frame_cycles,540
corr_part,bench_stream_end_ns,219183
corr_part,bench_stream_start_ns,97199
corr_part,cell_area_um2,321274
corr_part,core_area_um2,1.24699e+06
corr_part,die_area_um2,1.26345e+06
corr_part,excepted_endpoints,154
corr_part,exceptions,8
corr_part,hold_slack_ns,0.134588
corr_part,max_delays_ns,18.333
corr_part,period_ns,8.333
corr_part,power_mw,19.0028
corr_part,setup_slack_ns,0.89674
corr_part,synth_cells,18367
corr_part,timed_endpoints,9693
corr_part,wire_length_um,884579
corr_part_133,bench_frame_cycles,541
corr_part_133,bench_stream_end_ns,218747
corr_part_133,bench_stream_start_ns,97220
corr_part_133,cell_area_um2,327091
corr_part_133,core_area_um2,1.24699e+06
corr_part_133,die_area_um2,1.26345e+06
corr_part_133,excepted_endpoints,154
corr_part_133,exceptions,8
corr_part_133,hold_slack_ns,0.117257
corr_part_133,max_delays_ns,17.5
corr_part_133,period_ns,7.5
corr_part_133,power_mw,18.554
corr_part_133,setup_slack_ns,1.04529
corr_part_133,synth_cells,18089
corr_part_133,timed_endpoints,9733
corr_part_133,wire_length_um,931382
xcor,bench_frame_cycles,540
xcor,bench_stream_end_ns,219183
xcor,bench_stream_start_ns,97199
xcor,cell_area_um2,113240
xcor,core_area_um2,7.36034e+06
xcor,die_area_um2,7.47689e+06
xcor,excepted_endpoints,1092
xcor,exceptions,24
xcor,hold_slack_ns,0.069655
xcor,max_delays_ns,58.333
xcor,period_ns,8.333
xcor,power_mw,95.1148
xcor,setup_slack_ns,1.7051
xcor,synth_cells,3592
xcor,timed_endpoints,5296
xcor,wire_length_um,700849
xcor_133,bench_frame_cycles,541
xcor_133,bench_stream_end_ns,218747
xcor_133,bench_stream_start_ns,97220
xcor_133,cell_area_um2,117718
xcor_133,core_area_um2,7.36034e+06
xcor_133,die_area_um2,7.47689e+06
xcor_133,excepted_endpoints,1124
xcor_133,exceptions,24
xcor_133,hold_slack_ns,0.087319
xcor_133,max_delays_ns,57.5
xcor_133,period_ns,7.5
xcor_133,power_mw,93.3646
xcor_133,setup_slack_ns,0.952963
xcor_133,synth_cells,3554
xcor_133,timed_endpoints,5380
xcor_133,wire_length_um,700079
xcor_133_eco1,bench_frame_cycles,541
xcor_133_eco1,bench_stream_end_ns,218747
xcor_133_eco1,bench_stream_start_ns,97220
xcor_133_eco1,cell_area_um2,117718
xcor_133_eco1,core_area_um2,7.36034e+06
xcor_133_eco1,die_area_um2,7.47689e+06
xcor_133_eco1,excepted_endpoints,1124
xcor_133_eco1,exceptions,24
xcor_133_eco1,hold_slack_ns,0.087319
xcor_133_eco1,max_delays_ns,57.5
xcor_133_eco1,period_ns,7.5
xcor_133_eco1,power_mw,93.3673
xcor_133_eco1,setup_slack_ns,0.956569
xcor_133_eco1,synth_cells,3595
xcor_133_eco1,timed_endpoints,5380
xcor_133_eco1,wire_length_um,705752
xcor_eco1,bench_frame_cycles,540
xcor_eco1,bench_stream_end_ns,219183
xcor_eco1,bench_stream_start_ns,97199
xcor_eco1,cell_area_um2,114879
xcor_eco1,core_area_um2,7.36034e+06
xcor_eco1,die_area_um2,7.47689e+06
xcor_eco1,excepted_endpoints,1124
xcor_eco1,exceptions,24
xcor_eco1,hold_slack_ns,0.069266
xcor_eco1,max_delays_ns,58.333
xcor_eco1,period_ns,8.333
xcor_eco1,power_mw,95.1715
xcor_eco1,setup_slack_ns,1.64293
xcor_eco1,synth_cells,3657
xcor_eco1,timed_endpoints,5344
xcor_eco1,wire_length_um,746784
xcor_rectangle,bench_frame_cycles,540
xcor_rectangle,bench_stream_end_ns,219183
xcor_rectangle,bench_stream_start_ns,97199
xcor_rectangle,cell_area_um2,117981
xcor_rectangle,core_area_um2,6.40401e+06
xcor_rectangle,die_area_um2,6.53168e+06
xcor_rectangle,excepted_endpoints,1124
xcor_rectangle,exceptions,24
xcor_rectangle,hold_slack_ns,0.081077
xcor_rectangle,max_delays_ns,58.333
xcor_rectangle,period_ns,8.333
xcor_rectangle,power_mw,95.027
xcor_rectangle,setup_slack_ns,1.58704
xcor_rectangle,synth_cells,3625
xcor_rectangle,timed_endpoints,5388
xcor_rectangle,wire_length_um,610718

name,figure,value
lle,bench_cycles,54549
lle,bench_lanes,2
lle,bench_latency_cycles,563
lle,bench_overflow_hold_cycles,3069
lle,bench_profile_cycles,10752
lle,bench_roi_rows,20
lle,cell_area_um2,1.74491e+06
lle,core_area_um2,5.38514e+06
lle,die_area_um2,5.48832e+06
lle,die_aspect,1.50022
lle,excepted_endpoints,2958
lle,exceptions,10
lle,hold_slack_ns,0.116809
lle,max_delays_ns,8
lle,period_ns,8
lle,power_mw,93.3472
lle,profile_rate_ratio,1
lle,setup_slack_ns,0.295943
lle,synth_cells,105018
lle,timed_endpoints,47991
lle,wire_length_um,5.27341e+06
lle_1lane,bench_cycles,108259
lle_1lane,bench_lanes,1
lle_1lane,bench_latency_cycles,564
lle_1lane,bench_overflow_hold_cycles,6653
lle_1lane,bench_profile_cycles,21504
lle_1lane,bench_roi_rows,20
lle_1lane,cell_area_um2,1.18245e+06
lle_1lane,core_area_um2,4.46128e+06
lle_1lane,die_area_um2,4.55524e+06
lle_1lane,die_aspect,1.50012
lle_1lane,excepted_endpoints,2878
lle_1lane,exceptions,10
lle_1lane,hold_slack_ns,0.089347
lle_1lane,max_delays_ns,8
lle_1lane,period_ns,8
lle_1lane,power_mw,52.9219
lle_1lane,profile_rate_ratio,1
lle_1lane,setup_slack_ns,0.413438
lle_1lane,synth_cells,67831
lle_1lane,timed_endpoints,34242
lle_1lane,wire_length_um,3.90688e+06
lle_eco1,bench_cycles,54594
lle_eco1,bench_lanes,2
lle_eco1,bench_latency_cycles,563
lle_eco1,bench_overflow_hold_cycles,3069
lle_eco1,bench_profile_cycles,10752
lle_eco1,bench_roi_rows,20
lle_eco1,cell_area_um2,1.74882e+06
lle_eco1,core_area_um2,5.38514e+06
lle_eco1,die_area_um2,5.48832e+06
lle_eco1,die_aspect,1.50022
lle_eco1,excepted_endpoints,2998
lle_eco1,exceptions,10
lle_eco1,hold_slack_ns,0.116809
lle_eco1,max_delays_ns,8
lle_eco1,period_ns,8
lle_eco1,power_mw,93.3341
lle_eco1,profile_rate_ratio,1
lle_eco1,setup_slack_ns,0.295942
lle_eco1,synth_cells,104792
lle_eco1,timed_endpoints,48111
lle_eco1,wire_length_um,5.36017e+06

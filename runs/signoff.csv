name,figure,value
corr_partition,bench_cycles,292524
corr_partition,bench_full_end_ns,862297
corr_partition,bench_full_start_ns,306777
corr_partition,bench_idle_end_ns,1.97334e+06
corr_partition,bench_idle_start_ns,1.41782e+06
corr_partition,bench_period_cycles,5296
corr_partition,bench_search_end_ns,1.41782e+06
corr_partition,bench_search_start_ns,862297
corr_partition,cell_area_um2,415971
corr_partition,core_area_um2,1.34959e+06
corr_partition,die_area_um2,1.36637e+06
corr_partition,excepted_endpoints,0
corr_partition,exceptions,2
corr_partition,hold_slack_ns,0.148975
corr_partition,period_ns,6.9444
corr_partition,power_mw,21.0951
corr_partition,setup_slack_ns,0.192481
corr_partition,synth_cells,23370
corr_partition,timed_endpoints,17073
corr_partition,wire_length_um,1.37829e+06
morwell_det,bench_cycles,292524
morwell_det,bench_full_end_ns,862297
morwell_det,bench_full_start_ns,306777
morwell_det,bench_idle_end_ns,1.97334e+06
morwell_det,bench_idle_start_ns,1.41782e+06
morwell_det,bench_period_cycles,5296
morwell_det,bench_search_end_ns,1.41782e+06
morwell_det,bench_search_start_ns,862297
morwell_det,cell_area_um2,404259
morwell_det,core_area_um2,6.70825e+06
morwell_det,die_area_um2,6.74446e+06
morwell_det,excepted_endpoints,2346
morwell_det,exceptions,10
morwell_det,hold_slack_ns,0.144714
morwell_det,max_delays_ns,96.9444
morwell_det,period_ns,6.9444
morwell_det,power_mw,90.0117
morwell_det,setup_slack_ns,0.188158
morwell_det,synth_cells,14348
morwell_det,timed_endpoints,26399
morwell_det,wire_length_um,2.20247e+06
morwell_det_mr1,bench_cycles,290498
morwell_det_mr1,bench_full_end_ns,954570
morwell_det_mr1,bench_full_start_ns,329610
morwell_det_mr1,bench_idle_end_ns,2.20449e+06
morwell_det_mr1,bench_idle_start_ns,1.57953e+06
morwell_det_mr1,bench_period_cycles,5296
morwell_det_mr1,bench_search_end_ns,1.57953e+06
morwell_det_mr1,bench_search_start_ns,954570
morwell_det_mr1,cell_area_um2,404537
morwell_det_mr1,core_area_um2,6.70825e+06
morwell_det_mr1,die_area_um2,6.74446e+06
morwell_det_mr1,excepted_endpoints,2286
morwell_det_mr1,exceptions,10
morwell_det_mr1,hold_slack_ns,0.073812
morwell_det_mr1,max_delays_ns,97.8125
morwell_det_mr1,period_ns,7.8125
morwell_det_mr1,power_mw,80.9579
morwell_det_mr1,setup_slack_ns,0.721204
morwell_det_mr1,synth_cells,14779
morwell_det_mr1,timed_endpoints,26074
morwell_det_mr1,wire_length_um,2.13789e+06
morwell_det_mr2,bench_cycles,290498
morwell_det_mr2,bench_full_end_ns,954570
morwell_det_mr2,bench_full_start_ns,329610
morwell_det_mr2,bench_idle_end_ns,2.20449e+06
morwell_det_mr2,bench_idle_start_ns,1.57953e+06
morwell_det_mr2,bench_period_cycles,5296
morwell_det_mr2,bench_search_end_ns,1.57953e+06
morwell_det_mr2,bench_search_start_ns,954570
morwell_det_mr2,cell_area_um2,404537
morwell_det_mr2,core_area_um2,6.70825e+06
morwell_det_mr2,die_area_um2,6.74446e+06
morwell_det_mr2,excepted_endpoints,2286
morwell_det_mr2,exceptions,10
morwell_det_mr2,hold_slack_ns,0.073812
morwell_det_mr2,max_delays_ns,97.8125
morwell_det_mr2,period_ns,7.8125
morwell_det_mr2,power_mw,80.9588
morwell_det_mr2,setup_slack_ns,0.721556
morwell_det_mr2,synth_cells,14762
morwell_det_mr2,timed_endpoints,26074
morwell_det_mr2,wire_length_um,2.13994e+06

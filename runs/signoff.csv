name,figure,value
mazaruni_rte,bench_events_per_cycle,5.208
mazaruni_rte,bench_lane_wait_cycles,0
mazaruni_rte,bench_lane_words_dropped,0
mazaruni_rte,bench_overload_words_dropped,1407
mazaruni_rte,bench_restart_cycles_max,7
mazaruni_rte,bench_saturated_bank_rate,0.876
mazaruni_rte,bench_saturated_bank_rate_idle,1
mazaruni_rte,bench_saturated_bank_rate_pass,0.906
mazaruni_rte,cell_area_um2,905683
mazaruni_rte,core_area_um2,1.22041e+07
mazaruni_rte,die_area_um2,1.2505e+07
mazaruni_rte,excepted_endpoints,8220
mazaruni_rte,exceptions,24
mazaruni_rte,hold_slack_ns,0.02334
mazaruni_rte,max_delays_ns,48.333
mazaruni_rte,period_ns,8.333
mazaruni_rte,power_mw,297.479
mazaruni_rte,setup_slack_ns,0.019552
mazaruni_rte,synth_cells,42179
mazaruni_rte,timed_endpoints,33370
mazaruni_rte,wire_length_um,7.0507e+06
rte_quadrant,bench_events_per_cycle,5.208
rte_quadrant,bench_lane_wait_cycles,0
rte_quadrant,bench_lane_words_dropped,0
rte_quadrant,bench_overload_words_dropped,1407
rte_quadrant,bench_restart_cycles_max,7
rte_quadrant,bench_saturated_bank_rate,0.876
rte_quadrant,bench_saturated_bank_rate_idle,1
rte_quadrant,bench_saturated_bank_rate_pass,0.906
rte_quadrant,cell_area_um2,604153
rte_quadrant,core_area_um2,1.86028e+06
rte_quadrant,die_area_um2,1.88379e+06
rte_quadrant,excepted_endpoints,9538
rte_quadrant,exceptions,8
rte_quadrant,hold_slack_ns,0.05164
rte_quadrant,max_delays_ns,48.333
rte_quadrant,period_ns,8.333
rte_quadrant,power_mw,67.5232
rte_quadrant,setup_slack_ns,0.079917
rte_quadrant,synth_cells,28680
rte_quadrant,timed_endpoints,30277
rte_quadrant,wire_length_um,1.62348e+06

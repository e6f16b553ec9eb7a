name,figure,value
aegaeon_dgs,bench_apply_latency_cycles,8
aegaeon_dgs,bench_cycles,63313
aegaeon_dgs,bench_quads_per_kcycle,1000
aegaeon_dgs,cell_area_um2,15461.6
aegaeon_dgs,core_area_um2,39766.2
aegaeon_dgs,die_area_um2,41536.7
aegaeon_dgs,excepted_endpoints,4208
aegaeon_dgs,exceptions,12
aegaeon_dgs,hold_slack_ns,0.002064
aegaeon_dgs,max_delays_ns,11.156
aegaeon_dgs,period_ns,1.156
aegaeon_dgs,power_mw,86.0534
aegaeon_dgs,setup_slack_ns,0.011717
aegaeon_dgs,synth_cells,111275
aegaeon_dgs,timed_endpoints,98886
aegaeon_dgs,wire_length_um,544688
aegaeon_dgs_eco,bench_apply_latency_cycles,8
aegaeon_dgs_eco,bench_cycles,63382
aegaeon_dgs_eco,bench_quads_per_kcycle,1000
aegaeon_dgs_eco,cell_area_um2,15461.6
aegaeon_dgs_eco,core_area_um2,39766.2
aegaeon_dgs_eco,die_area_um2,41536.7
aegaeon_dgs_eco,eco_touched_percent,0.302676
aegaeon_dgs_eco,excepted_endpoints,4208
aegaeon_dgs_eco,exceptions,12
aegaeon_dgs_eco,hold_slack_ns,0.002064
aegaeon_dgs_eco,max_delays_ns,11.111
aegaeon_dgs_eco,period_ns,1.111
aegaeon_dgs_eco,power_mw,87.9825
aegaeon_dgs_eco,setup_slack_ns,0.00501
aegaeon_dgs_eco,synth_cells,111275
aegaeon_dgs_eco,timed_endpoints,98886
aegaeon_dgs_eco,wire_length_um,544688

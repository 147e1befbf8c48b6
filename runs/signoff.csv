name,figure,value
pawpaw_fdm,bench_idle_from_ns,309.4
pawpaw_fdm,bench_idle_to_ns,3009
pawpaw_fdm,bench_lclk_per_flit,4
pawpaw_fdm,bench_m2s_latency_worst_ns,10.393
pawpaw_fdm,bench_rwd_lclk_per_flit,4.087
pawpaw_fdm,bench_workload_from_ns,52.2
pawpaw_fdm,bench_workload_to_ns,1494.9
pawpaw_fdm,cell_area_um2,11451
pawpaw_fdm,core_area_um2,22346.8
pawpaw_fdm,die_area_um2,23675.3
pawpaw_fdm,excepted_endpoints,472
pawpaw_fdm,exceptions,20
pawpaw_fdm,hold_slack_ns,0.015217
pawpaw_fdm,max_delays_ns,0.9
pawpaw_fdm,period_ns,0.9
pawpaw_fdm,power_mw,91.5417
pawpaw_fdm,setup_slack_ns,0.0372
pawpaw_fdm,synth_cells,50558
pawpaw_fdm,timed_endpoints,83894
pawpaw_fdm,wire_length_um,650767
pawpaw_fdm_eco,bench_idle_from_ns,327
pawpaw_fdm_eco,bench_idle_to_ns,3326.5
pawpaw_fdm_eco,bench_lclk_per_flit,4
pawpaw_fdm_eco,bench_m2s_latency_worst_ns,10.883
pawpaw_fdm_eco,bench_rwd_lclk_per_flit,4.137
pawpaw_fdm_eco,bench_workload_from_ns,54.3
pawpaw_fdm_eco,bench_workload_to_ns,1657.3
pawpaw_fdm_eco,cell_area_um2,11374.8
pawpaw_fdm_eco,core_area_um2,22346.8
pawpaw_fdm_eco,die_area_um2,23675.3
pawpaw_fdm_eco,excepted_endpoints,472
pawpaw_fdm_eco,exceptions,20
pawpaw_fdm_eco,hold_slack_ns,0.015105
pawpaw_fdm_eco,max_delays_ns,1
pawpaw_fdm_eco,period_ns,1
pawpaw_fdm_eco,power_mw,89.3929
pawpaw_fdm_eco,setup_slack_ns,0.081935
pawpaw_fdm_eco,synth_cells,49669
pawpaw_fdm_eco,timed_endpoints,83296
pawpaw_fdm_eco,wire_length_um,658535

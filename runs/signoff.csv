name,figure,value
isernia,bench_hot_codes_per_cycle,4
isernia,bench_probe_latency_cycles,8
isernia,bench_uniform_codes_per_cycle,3.241
isernia,cell_area_um2,7580.52
isernia,core_area_um2,25404.2
isernia,die_area_um2,26808.5
isernia,excepted_endpoints,6504
isernia,exceptions,19
isernia,hold_slack_ns,0.012326
isernia,max_delays_ns,6.943
isernia,period_ns,0.943
isernia,power_mw,88.0088
isernia,setup_slack_ns,0.057876
isernia,synth_cells,41678
isernia,timed_endpoints,47005
isernia,wire_length_um,363346
isernia_1200,bench_hot_codes_per_cycle,4
isernia_1200,bench_probe_latency_cycles,8
isernia_1200,bench_uniform_codes_per_cycle,3.241
isernia_1200,cell_area_um2,7585.86
isernia_1200,core_area_um2,25404.2
isernia_1200,die_area_um2,26808.5
isernia_1200,excepted_endpoints,6506
isernia_1200,exceptions,19
isernia_1200,hold_slack_ns,0.010471
isernia_1200,max_delays_ns,6.833
isernia_1200,period_ns,0.833
isernia_1200,power_mw,100.609
isernia_1200,setup_slack_ns,0.033581
isernia_1200,synth_cells,42022
isernia_1200,timed_endpoints,47006
isernia_1200,wire_length_um,418588

name,figure,value
isernia,bench_hot_codes_per_cycle,4
isernia,bench_probe_latency_cycles,8
isernia,bench_uniform_codes_per_cycle,3.241
isernia,cell_area_um2,7715.58
isernia,core_area_um2,25404.2
isernia,die_area_um2,26808.5
isernia,excepted_endpoints,6556
isernia,exceptions,21
isernia,hold_slack_ns,0.01252
isernia,max_delays_ns,6.943
isernia,period_ns,0.943
isernia,power_mw,88.2419
isernia,setup_slack_ns,0.078196
isernia,synth_cells,41836
isernia,timed_endpoints,47197
isernia,wire_length_um,369552
isernia_1200,bench_hot_codes_per_cycle,4
isernia_1200,bench_probe_latency_cycles,8
isernia_1200,bench_uniform_codes_per_cycle,3.241
isernia_1200,cell_area_um2,7610
isernia_1200,core_area_um2,25404.2
isernia_1200,die_area_um2,26808.5
isernia_1200,excepted_endpoints,6560
isernia_1200,exceptions,21
isernia_1200,hold_slack_ns,0.009838
isernia_1200,max_delays_ns,6.833
isernia_1200,period_ns,0.833
isernia_1200,power_mw,100.459
isernia_1200,setup_slack_ns,0.041402
isernia_1200,synth_cells,41904
isernia_1200,timed_endpoints,47199
isernia_1200,wire_length_um,362470
isernia_compact,bench_hot_codes_per_cycle,4
isernia_compact,bench_probe_latency_cycles,8
isernia_compact,bench_uniform_codes_per_cycle,3.241
isernia_compact,cell_area_um2,7672.52
isernia_compact,core_area_um2,19618.8
isernia_compact,die_area_um2,20855.2
isernia_compact,excepted_endpoints,6556
isernia_compact,exceptions,21
isernia_compact,hold_slack_ns,0.007378
isernia_compact,max_delays_ns,6.943
isernia_compact,period_ns,0.943
isernia_compact,power_mw,88.0969
isernia_compact,setup_slack_ns,0.059306
isernia_compact,synth_cells,41836
isernia_compact,timed_endpoints,47197
isernia_compact,wire_length_um,350775

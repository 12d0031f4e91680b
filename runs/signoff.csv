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
isernia_1200_base,bench_hot_codes_per_cycle,4
isernia_1200_base,bench_probe_latency_cycles,8
isernia_1200_base,bench_uniform_codes_per_cycle,3.241
isernia_1200_base,cell_area_um2,7640.97
isernia_1200_base,core_area_um2,25404.2
isernia_1200_base,die_area_um2,26808.5
isernia_1200_base,excepted_endpoints,6506
isernia_1200_base,exceptions,19
isernia_1200_base,hold_slack_ns,0.010472
isernia_1200_base,max_delays_ns,6.833
isernia_1200_base,period_ns,0.833
isernia_1200_base,power_mw,100.61
isernia_1200_base,setup_slack_ns,0.034165
isernia_1200_base,synth_cells,42022
isernia_1200_base,timed_endpoints,47006
isernia_1200_base,wire_length_um,418875
isernia_1200_eco,bench_hot_codes_per_cycle,4
isernia_1200_eco,bench_probe_latency_cycles,8
isernia_1200_eco,bench_uniform_codes_per_cycle,3.241
isernia_1200_eco,cell_area_um2,7640.97
isernia_1200_eco,core_area_um2,25404.2
isernia_1200_eco,die_area_um2,26808.5
isernia_1200_eco,excepted_endpoints,6514
isernia_1200_eco,exceptions,21
isernia_1200_eco,hold_slack_ns,0.010472
isernia_1200_eco,max_delays_ns,6.833
isernia_1200_eco,period_ns,0.833
isernia_1200_eco,power_mw,100.613
isernia_1200_eco,setup_slack_ns,0.034081
isernia_1200_eco,synth_cells,41906
isernia_1200_eco,timed_endpoints,47012
isernia_1200_eco,wire_length_um,419017
isernia_base,bench_hot_codes_per_cycle,4
isernia_base,bench_probe_latency_cycles,8
isernia_base,bench_uniform_codes_per_cycle,3.241
isernia_base,cell_area_um2,7636.86
isernia_base,core_area_um2,25404.2
isernia_base,die_area_um2,26808.5
isernia_base,excepted_endpoints,6504
isernia_base,exceptions,19
isernia_base,hold_slack_ns,0.012329
isernia_base,max_delays_ns,6.943
isernia_base,period_ns,0.943
isernia_base,power_mw,88.0091
isernia_base,setup_slack_ns,0.056375
isernia_base,synth_cells,41678
isernia_base,timed_endpoints,47005
isernia_base,wire_length_um,363624
isernia_compact,bench_hot_codes_per_cycle,4
isernia_compact,bench_probe_latency_cycles,8
isernia_compact,bench_uniform_codes_per_cycle,3.241
isernia_compact,cell_area_um2,7638.37
isernia_compact,core_area_um2,19618.8
isernia_compact,die_area_um2,20855.2
isernia_compact,excepted_endpoints,6512
isernia_compact,exceptions,21
isernia_compact,hold_slack_ns,0.011713
isernia_compact,max_delays_ns,6.943
isernia_compact,period_ns,0.943
isernia_compact,power_mw,88.0388
isernia_compact,setup_slack_ns,0.048398
isernia_compact,synth_cells,41863
isernia_compact,timed_endpoints,47017
isernia_compact,wire_length_um,349943
isernia_eco,bench_hot_codes_per_cycle,4
isernia_eco,bench_probe_latency_cycles,8
isernia_eco,bench_uniform_codes_per_cycle,3.241
isernia_eco,cell_area_um2,7636.86
isernia_eco,core_area_um2,25404.2
isernia_eco,die_area_um2,26808.5
isernia_eco,excepted_endpoints,6512
isernia_eco,exceptions,21
isernia_eco,hold_slack_ns,0.012328
isernia_eco,max_delays_ns,6.943
isernia_eco,period_ns,0.943
isernia_eco,power_mw,88.0125
isernia_eco,setup_slack_ns,0.057732
isernia_eco,synth_cells,41863
isernia_eco,timed_endpoints,47011
isernia_eco,wire_length_um,363747

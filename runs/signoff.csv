name,figure,value
scpa_lane,bench_latency_cycles,17
scpa_lane,bench_samples_per_kcycle,2000
scpa_lane,cell_area_um2,1966
scpa_lane,core_area_um2,3706.82
scpa_lane,die_area_um2,3839.5
scpa_lane,excepted_endpoints,470
scpa_lane,exceptions,25
scpa_lane,hold_slack_ns,0.005665
scpa_lane,max_delays_ns,0.93
scpa_lane,period_ns,0.892857
scpa_lane,power_mw,5.87302
scpa_lane,setup_slack_ns,0.003602
scpa_lane,synth_cells,13309
scpa_lane,timed_endpoints,10780
scpa_lane,wire_length_um,56860.1
scpa_top,bench_latency_cycles,17
scpa_top,bench_samples_per_kcycle,2000
scpa_top,cell_area_um2,3456.73
scpa_top,core_area_um2,39237.7
scpa_top,die_area_um2,39526.3
scpa_top,excepted_endpoints,762
scpa_top,exceptions,20
scpa_top,hold_slack_ns,0.001918
scpa_top,max_delays_ns,0.8
scpa_top,period_ns,0.892857
scpa_top,power_mw,88.9281
scpa_top,setup_slack_ns,0.015221
scpa_top,synth_cells,23820
scpa_top,timed_endpoints,22106
scpa_top,wire_length_um,198071
scpa_top_eco,bench_latency_cycles,17
scpa_top_eco,bench_samples_per_kcycle,2000
scpa_top_eco,cell_area_um2,3456.73
scpa_top_eco,core_area_um2,39237.7
scpa_top_eco,die_area_um2,39526.3
scpa_top_eco,excepted_endpoints,762
scpa_top_eco,exceptions,20
scpa_top_eco,hold_slack_ns,0.001923
scpa_top_eco,max_delays_ns,0.8
scpa_top_eco,period_ns,0.892857
scpa_top_eco,power_mw,88.9293
scpa_top_eco,setup_slack_ns,0.015254
scpa_top_eco,synth_cells,23628
scpa_top_eco,timed_endpoints,22110
scpa_top_eco,wire_length_um,198632

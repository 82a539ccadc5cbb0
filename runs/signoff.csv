name,figure,value
scpa_lane,bench_latency_cycles,17
scpa_lane,bench_samples_per_kcycle,2000
scpa_lane,cell_area_um2,2023.18
scpa_lane,core_area_um2,3853.79
scpa_lane,die_area_um2,3989.09
scpa_lane,excepted_endpoints,446
scpa_lane,exceptions,23
scpa_lane,hold_slack_ns,0.000923
scpa_lane,max_delays_ns,0.8
scpa_lane,period_ns,0.892857
scpa_lane,power_mw,5.38433
scpa_lane,setup_slack_ns,0.033179
scpa_lane,synth_cells,13294
scpa_lane,timed_endpoints,10732
scpa_lane,wire_length_um,57977.6

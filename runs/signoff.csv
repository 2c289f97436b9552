name,figure,value
riftia_doa,bench_detection_cycles,8869
riftia_doa,bench_lanes,2
riftia_doa,cell_area_um2,19417
riftia_doa,core_area_um2,27548.9
riftia_doa,detection_cycles_over_budget,-1931
riftia_doa,die_area_um2,29043.5
riftia_doa,excepted_endpoints,276
riftia_doa,exceptions,10
riftia_doa,hold_slack_ns,0.012866
riftia_doa,max_delays_ns,0.952
riftia_doa,period_ns,0.952
riftia_doa,power_mw,143.96
riftia_doa,setup_slack_ns,0.014826
riftia_doa,synth_cells,101296
riftia_doa,timed_endpoints,85804
riftia_doa,wire_length_um,954471

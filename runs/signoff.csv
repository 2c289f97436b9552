name,figure,value
riftia_doa,bench_detection_cycles,22684
riftia_doa,bench_lanes,2
riftia_doa,cell_area_um2,17575.8
riftia_doa,core_area_um2,27153.8
riftia_doa,detection_cycles_over_budget,11884
riftia_doa,die_area_um2,28637.5
riftia_doa,excepted_endpoints,276
riftia_doa,exceptions,10
riftia_doa,hold_slack_ns,0.011808
riftia_doa,max_delays_ns,0.952
riftia_doa,period_ns,0.952
riftia_doa,power_mw,143.133
riftia_doa,setup_slack_ns,0.027568
riftia_doa,synth_cells,108029
riftia_doa,timed_endpoints,73086
riftia_doa,wire_length_um,858645

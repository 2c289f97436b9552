name,figure,value
riftia_doa,bench_detection_cycles,9008
riftia_doa,bench_lanes,2
riftia_doa,cell_area_um2,19323.1
riftia_doa,core_area_um2,27548.9
riftia_doa,detection_cycles_over_budget,-1792
riftia_doa,die_area_um2,29043.5
riftia_doa,excepted_endpoints,276
riftia_doa,exceptions,10
riftia_doa,hold_slack_ns,0.011713
riftia_doa,max_delays_ns,0.952
riftia_doa,period_ns,0.952
riftia_doa,power_mw,143.885
riftia_doa,setup_slack_ns,0.014227
riftia_doa,synth_cells,100811
riftia_doa,timed_endpoints,85758
riftia_doa,wire_length_um,949840

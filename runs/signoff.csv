name,figure,value
ishizuchi_ct,bench_cycles,12075
ishizuchi_ct,bench_sustained_beats_per_kcycle,833.3
ishizuchi_ct,cell_area_um2,1.0063e+06
ishizuchi_ct,core_area_um2,4.16158e+06
ishizuchi_ct,die_area_um2,4.25227e+06
ishizuchi_ct,excepted_endpoints,12430
ishizuchi_ct,exceptions,36
ishizuchi_ct,hold_slack_ns,0.030325
ishizuchi_ct,max_delays_ns,75.8937
ishizuchi_ct,period_ns,9.375
ishizuchi_ct,power_mw,68.2218
ishizuchi_ct,setup_slack_ns,0.164079
ishizuchi_ct,synth_cells,101791
ishizuchi_ct,timed_endpoints,60102
ishizuchi_ct,wire_length_um,3.09108e+06

name,figure,value
ishizuchi_ct,bench_cycles,12075
ishizuchi_ct,bench_sustained_beats_per_kcycle,833.3
ishizuchi_ct,cell_area_um2,1.01614e+06
ishizuchi_ct,core_area_um2,4.16078e+06
ishizuchi_ct,die_area_um2,4.25145e+06
ishizuchi_ct,excepted_endpoints,12466
ishizuchi_ct,exceptions,36
ishizuchi_ct,hold_slack_ns,0.031103
ishizuchi_ct,max_delays_ns,75.8937
ishizuchi_ct,period_ns,9.375
ishizuchi_ct,power_mw,67.5077
ishizuchi_ct,setup_slack_ns,0.024032
ishizuchi_ct,synth_cells,102187
ishizuchi_ct,timed_endpoints,60156
ishizuchi_ct,wire_length_um,3.08062e+06

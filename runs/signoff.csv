name,figure,value
ishizuchi_ct,bench_cycles,12075
ishizuchi_ct,bench_sustained_beats_per_kcycle,833.3
ishizuchi_ct,cell_area_um2,1.02986e+06
ishizuchi_ct,core_area_um2,4.20216e+06
ishizuchi_ct,die_area_um2,4.29329e+06
ishizuchi_ct,excepted_endpoints,12416
ishizuchi_ct,exceptions,36
ishizuchi_ct,hold_slack_ns,0.031013
ishizuchi_ct,max_delays_ns,69.0938
ishizuchi_ct,period_ns,9.375
ishizuchi_ct,power_mw,84.6386
ishizuchi_ct,setup_slack_ns,0.288678
ishizuchi_ct,synth_cells,111093
ishizuchi_ct,timed_endpoints,60081
ishizuchi_ct,wire_length_um,3.09771e+06

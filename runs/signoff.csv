name,figure,value
ela_slice,bench_cycles,105577
ela_slice,bench_samples_per_cycle,1
ela_slice,cell_area_um2,414124
ela_slice,core_area_um2,1.22194e+06
ela_slice,die_area_um2,1.2384e+06
ela_slice,excepted_endpoints,4016
ela_slice,exceptions,10
ela_slice,hold_slack_ns,0.096685
ela_slice,max_delays_ns,8
ela_slice,period_ns,8
ela_slice,power_mw,37.0961
ela_slice,setup_slack_ns,0.182349
ela_slice,synth_cells,16551
ela_slice,timed_endpoints,19663
ela_slice,wire_length_um,1.70753e+06

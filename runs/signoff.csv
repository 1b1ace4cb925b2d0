name,figure,value
ela_slice,bench_cycles,105815
ela_slice,bench_samples_per_cycle,1
ela_slice,cell_area_um2,426431
ela_slice,core_area_um2,1.22194e+06
ela_slice,die_area_um2,1.2384e+06
ela_slice,excepted_endpoints,4042
ela_slice,exceptions,10
ela_slice,hold_slack_ns,0.092625
ela_slice,max_delays_ns,7.5
ela_slice,period_ns,7.5
ela_slice,power_mw,35.133
ela_slice,setup_slack_ns,0.075624
ela_slice,synth_cells,16657
ela_slice,timed_endpoints,19737
ela_slice,wire_length_um,1.65863e+06
ela_top,bench_cycles,105815
ela_top,bench_samples_per_cycle,1
ela_top,cell_area_um2,512258
ela_top,core_area_um2,6.07688e+06
ela_top,die_area_um2,6.11194e+06
ela_top,excepted_endpoints,9371
ela_top,exceptions,14
ela_top,hold_slack_ns,0.097561
ela_top,max_delays_ns,7.5
ela_top,period_ns,7.5
ela_top,power_mw,157.921
ela_top,setup_slack_ns,0.172377
ela_top,synth_cells,12865
ela_top,timed_endpoints,29088
ela_top,wire_length_um,3.24784e+06

name,figure,value
fbc,bench_active_from_ns,32495
fbc,bench_active_to_ns,244152
fbc,bench_cycles,87828
fbc,bench_decode_pixels_per_cycle,1
fbc,bench_encode_pixels_per_cycle,1
fbc,bench_idle_from_ns,2.02398e+06
fbc,bench_idle_to_ns,2.07278e+06
fbc,bench_run_from_ns,0
fbc,bench_run_to_ns,1.0715e+06
fbc,bench_scanout_latency_cycles,4
fbc,bench_selfrefresh_from_ns,244152
fbc,bench_selfrefresh_to_ns,455810
fbc,bench_sustained_mpixel_per_s,74.01
fbc,cell_area_um2,482722
fbc,core_area_um2,4.94375e+06
fbc,die_area_um2,5.04444e+06
fbc,excepted_endpoints,8229
fbc,exceptions,11
fbc,hold_slack_ns,0.087232
fbc,max_delays_ns,12.2
fbc,period_ns,12.2
fbc,power_mw,68.4884
fbc,setup_slack_ns,0.631774
fbc,synth_cells,35081
fbc,timed_endpoints,41758
fbc,wire_length_um,2.39992e+06
fbc_eco,bench_active_from_ns,32495
fbc_eco,bench_active_to_ns,244152
fbc_eco,bench_cycles,87828
fbc_eco,bench_decode_pixels_per_cycle,1
fbc_eco,bench_encode_pixels_per_cycle,1
fbc_eco,bench_idle_from_ns,2.02398e+06
fbc_eco,bench_idle_to_ns,2.07278e+06
fbc_eco,bench_run_from_ns,0
fbc_eco,bench_run_to_ns,1.0715e+06
fbc_eco,bench_scanout_latency_cycles,4
fbc_eco,bench_selfrefresh_from_ns,244152
fbc_eco,bench_selfrefresh_to_ns,455810
fbc_eco,bench_sustained_mpixel_per_s,74.01
fbc_eco,cell_area_um2,483578
fbc_eco,core_area_um2,4.94375e+06
fbc_eco,die_area_um2,5.04444e+06
fbc_eco,eco_cells_changed,177
fbc_eco,excepted_endpoints,8231
fbc_eco,exceptions,11
fbc_eco,hold_slack_ns,0.087687
fbc_eco,max_delays_ns,12.2
fbc_eco,period_ns,12.2
fbc_eco,power_mw,68.5332
fbc_eco,setup_slack_ns,0.397847
fbc_eco,synth_cells,35334
fbc_eco,timed_endpoints,41770
fbc_eco,wire_length_um,2.41837e+06
fbc_eco_fix,bench_active_from_ns,32495
fbc_eco_fix,bench_active_to_ns,244152
fbc_eco_fix,bench_cycles,87828
fbc_eco_fix,bench_decode_pixels_per_cycle,1
fbc_eco_fix,bench_encode_pixels_per_cycle,1
fbc_eco_fix,bench_idle_from_ns,2.02471e+06
fbc_eco_fix,bench_idle_to_ns,2.07351e+06
fbc_eco_fix,bench_run_from_ns,0
fbc_eco_fix,bench_run_to_ns,1.0715e+06
fbc_eco_fix,bench_scanout_latency_cycles,4
fbc_eco_fix,bench_selfrefresh_from_ns,244152
fbc_eco_fix,bench_selfrefresh_to_ns,455810
fbc_eco_fix,bench_sustained_mpixel_per_s,74.01
fbc_eco_fix,cell_area_um2,453925
fbc_eco_fix,core_area_um2,4.94375e+06
fbc_eco_fix,die_area_um2,5.04444e+06
fbc_eco_fix,excepted_endpoints,7873
fbc_eco_fix,exceptions,11
fbc_eco_fix,hold_slack_ns,0.073093
fbc_eco_fix,max_delays_ns,12.2
fbc_eco_fix,period_ns,12.2
fbc_eco_fix,power_mw,66.4609
fbc_eco_fix,setup_slack_ns,0.337568
fbc_eco_fix,synth_cells,33685
fbc_eco_fix,timed_endpoints,39677
fbc_eco_fix,wire_length_um,2.25458e+06
fbc_fix,bench_active_from_ns,32495
fbc_fix,bench_active_to_ns,244152
fbc_fix,bench_cycles,87828
fbc_fix,bench_decode_pixels_per_cycle,1
fbc_fix,bench_encode_pixels_per_cycle,1
fbc_fix,bench_idle_from_ns,2.02471e+06
fbc_fix,bench_idle_to_ns,2.07351e+06
fbc_fix,bench_run_from_ns,0
fbc_fix,bench_run_to_ns,1.0715e+06
fbc_fix,bench_scanout_latency_cycles,4
fbc_fix,bench_selfrefresh_from_ns,244152
fbc_fix,bench_selfrefresh_to_ns,455810
fbc_fix,bench_sustained_mpixel_per_s,74.01
fbc_fix,cell_area_um2,453060
fbc_fix,core_area_um2,4.94375e+06
fbc_fix,die_area_um2,5.04444e+06
fbc_fix,excepted_endpoints,7871
fbc_fix,exceptions,11
fbc_fix,hold_slack_ns,0.073093
fbc_fix,max_delays_ns,12.2
fbc_fix,period_ns,12.2
fbc_fix,power_mw,66.4155
fbc_fix,setup_slack_ns,0.376188
fbc_fix,synth_cells,33465
fbc_fix,timed_endpoints,39665
fbc_fix,wire_length_um,2.2334e+06

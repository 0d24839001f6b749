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
fbc,cell_area_um2,486903
fbc,core_area_um2,4.94375e+06
fbc,die_area_um2,5.04444e+06
fbc,excepted_endpoints,8230
fbc,exceptions,11
fbc,hold_slack_ns,0.06607
fbc,max_delays_ns,12.2
fbc,period_ns,12.2
fbc,power_mw,69.1749
fbc,setup_slack_ns,0.611062
fbc,synth_cells,34922
fbc,timed_endpoints,41764
fbc,wire_length_um,2.37827e+06
fbc_100,bench_active_from_ns,26665
fbc_100,bench_active_to_ns,200155
fbc_100,bench_cycles,87850
fbc_100,bench_decode_pixels_per_cycle,1
fbc_100,bench_encode_pixels_per_cycle,1
fbc_100,bench_idle_from_ns,1.65322e+06
fbc_100,bench_idle_to_ns,1.69322e+06
fbc_100,bench_run_from_ns,0
fbc_100,bench_run_to_ns,878504
fbc_100,bench_scanout_latency_cycles,4
fbc_100,bench_selfrefresh_from_ns,200155
fbc_100,bench_selfrefresh_to_ns,373645
fbc_100,bench_sustained_mpixel_per_s,90.29
fbc_100,cell_area_um2,499924
fbc_100,core_area_um2,4.94375e+06
fbc_100,die_area_um2,5.04444e+06
fbc_100,excepted_endpoints,8230
fbc_100,exceptions,11
fbc_100,hold_slack_ns,0.053258
fbc_100,max_delays_ns,10
fbc_100,period_ns,10
fbc_100,power_mw,84.671
fbc_100,setup_slack_ns,0.212509
fbc_100,synth_cells,37237
fbc_100,timed_endpoints,41764
fbc_100,wire_length_um,2.48857e+06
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
fbc_eco,cell_area_um2,487991
fbc_eco,core_area_um2,4.94375e+06
fbc_eco,die_area_um2,5.04444e+06
fbc_eco,eco_cells_changed,220
fbc_eco,excepted_endpoints,8232
fbc_eco,exceptions,11
fbc_eco,hold_slack_ns,0.06603
fbc_eco,max_delays_ns,12.2
fbc_eco,period_ns,12.2
fbc_eco,power_mw,69.2183
fbc_eco,setup_slack_ns,0.605567
fbc_eco,synth_cells,35132
fbc_eco,timed_endpoints,41776
fbc_eco,wire_length_um,2.40337e+06
fbc_eco_fix,bench_active_from_ns,32495
fbc_eco_fix,bench_active_to_ns,244152
fbc_eco_fix,bench_cycles,87828
fbc_eco_fix,bench_decode_pixels_per_cycle,1
fbc_eco_fix,bench_encode_pixels_per_cycle,1
fbc_eco_fix,bench_idle_from_ns,2.02398e+06
fbc_eco_fix,bench_idle_to_ns,2.07278e+06
fbc_eco_fix,bench_run_from_ns,0
fbc_eco_fix,bench_run_to_ns,1.0715e+06
fbc_eco_fix,bench_scanout_latency_cycles,4
fbc_eco_fix,bench_selfrefresh_from_ns,244152
fbc_eco_fix,bench_selfrefresh_to_ns,455810
fbc_eco_fix,bench_sustained_mpixel_per_s,74.01
fbc_eco_fix,cell_area_um2,487991
fbc_eco_fix,core_area_um2,4.94375e+06
fbc_eco_fix,die_area_um2,5.04444e+06
fbc_eco_fix,excepted_endpoints,8234
fbc_eco_fix,exceptions,11
fbc_eco_fix,hold_slack_ns,0.065791
fbc_eco_fix,max_delays_ns,12.2
fbc_eco_fix,period_ns,12.2
fbc_eco_fix,power_mw,69.2249
fbc_eco_fix,setup_slack_ns,0.605568
fbc_eco_fix,synth_cells,35255
fbc_eco_fix,timed_endpoints,41788
fbc_eco_fix,wire_length_um,2.40564e+06
fbc_fix,bench_active_from_ns,32495
fbc_fix,bench_active_to_ns,244152
fbc_fix,bench_cycles,87828
fbc_fix,bench_decode_pixels_per_cycle,1
fbc_fix,bench_encode_pixels_per_cycle,1
fbc_fix,bench_idle_from_ns,2.02398e+06
fbc_fix,bench_idle_to_ns,2.07278e+06
fbc_fix,bench_run_from_ns,0
fbc_fix,bench_run_to_ns,1.0715e+06
fbc_fix,bench_scanout_latency_cycles,4
fbc_fix,bench_selfrefresh_from_ns,244152
fbc_fix,bench_selfrefresh_to_ns,455810
fbc_fix,bench_sustained_mpixel_per_s,74.01
fbc_fix,cell_area_um2,486903
fbc_fix,core_area_um2,4.94375e+06
fbc_fix,die_area_um2,5.04444e+06
fbc_fix,excepted_endpoints,8232
fbc_fix,exceptions,11
fbc_fix,hold_slack_ns,0.065072
fbc_fix,max_delays_ns,12.2
fbc_fix,period_ns,12.2
fbc_fix,power_mw,69.1823
fbc_fix,setup_slack_ns,0.611063
fbc_fix,synth_cells,35092
fbc_fix,timed_endpoints,41776
fbc_fix,wire_length_um,2.38056e+06

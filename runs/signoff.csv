name,figure,value
fbc,bench_active_from_ns,32495
fbc,bench_active_to_ns,244152
fbc,bench_cycles,87828
fbc,bench_decode_pixels_per_cycle,1
fbc,bench_encode_pixels_per_cycle,1
fbc,bench_idle_from_ns,2.01004e+06
fbc,bench_idle_to_ns,2.05884e+06
fbc,bench_run_from_ns,0
fbc,bench_run_to_ns,1.0715e+06
fbc,bench_scanout_latency_cycles,4
fbc,bench_selfrefresh_from_ns,244152
fbc,bench_selfrefresh_to_ns,455810
fbc,bench_sustained_mpixel_per_s,74.01
fbc,cell_area_um2,476612
fbc,core_area_um2,4.94375e+06
fbc,die_area_um2,5.04444e+06
fbc,excepted_endpoints,8235
fbc,exceptions,11
fbc,hold_slack_ns,0.072296
fbc,max_delays_ns,12.2
fbc,period_ns,12.2
fbc,power_mw,68.4568
fbc,setup_slack_ns,0.462211
fbc,synth_cells,34976
fbc,timed_endpoints,41794
fbc,wire_length_um,2.40229e+06
fbc_100,bench_active_from_ns,26665
fbc_100,bench_active_to_ns,200155
fbc_100,bench_cycles,87850
fbc_100,bench_decode_pixels_per_cycle,1
fbc_100,bench_encode_pixels_per_cycle,1
fbc_100,bench_idle_from_ns,1.65897e+06
fbc_100,bench_idle_to_ns,1.69897e+06
fbc_100,bench_run_from_ns,0
fbc_100,bench_run_to_ns,878504
fbc_100,bench_scanout_latency_cycles,4
fbc_100,bench_selfrefresh_from_ns,200155
fbc_100,bench_selfrefresh_to_ns,373645
fbc_100,bench_sustained_mpixel_per_s,90.29
fbc_100,cell_area_um2,510906
fbc_100,core_area_um2,4.94375e+06
fbc_100,die_area_um2,5.04444e+06
fbc_100,excepted_endpoints,8235
fbc_100,exceptions,11
fbc_100,hold_slack_ns,0.069854
fbc_100,max_delays_ns,10
fbc_100,period_ns,10
fbc_100,power_mw,85.3382
fbc_100,setup_slack_ns,0.349632
fbc_100,synth_cells,37117
fbc_100,timed_endpoints,41794
fbc_100,wire_length_um,2.50626e+06
fbc_eco,bench_active_from_ns,32495
fbc_eco,bench_active_to_ns,244152
fbc_eco,bench_cycles,87828
fbc_eco,bench_decode_pixels_per_cycle,1
fbc_eco,bench_encode_pixels_per_cycle,1
fbc_eco,bench_idle_from_ns,2.01004e+06
fbc_eco,bench_idle_to_ns,2.05884e+06
fbc_eco,bench_run_from_ns,0
fbc_eco,bench_run_to_ns,1.0715e+06
fbc_eco,bench_scanout_latency_cycles,4
fbc_eco,bench_selfrefresh_from_ns,244152
fbc_eco,bench_selfrefresh_to_ns,455810
fbc_eco,bench_sustained_mpixel_per_s,74.01
fbc_eco,cell_area_um2,477588
fbc_eco,core_area_um2,4.94375e+06
fbc_eco,die_area_um2,5.04444e+06
fbc_eco,eco_cells_changed,196
fbc_eco,excepted_endpoints,8237
fbc_eco,exceptions,11
fbc_eco,hold_slack_ns,0.072128
fbc_eco,max_delays_ns,12.2
fbc_eco,period_ns,12.2
fbc_eco,power_mw,68.4891
fbc_eco,setup_slack_ns,0.462211
fbc_eco,synth_cells,35390
fbc_eco,timed_endpoints,41806
fbc_eco,wire_length_um,2.41757e+06
fbc_eco_fix,bench_active_from_ns,32495
fbc_eco_fix,bench_active_to_ns,244152
fbc_eco_fix,bench_cycles,87828
fbc_eco_fix,bench_decode_pixels_per_cycle,1
fbc_eco_fix,bench_encode_pixels_per_cycle,1
fbc_eco_fix,bench_idle_from_ns,2.01004e+06
fbc_eco_fix,bench_idle_to_ns,2.05884e+06
fbc_eco_fix,bench_run_from_ns,0
fbc_eco_fix,bench_run_to_ns,1.0715e+06
fbc_eco_fix,bench_scanout_latency_cycles,4
fbc_eco_fix,bench_selfrefresh_from_ns,244152
fbc_eco_fix,bench_selfrefresh_to_ns,455810
fbc_eco_fix,bench_sustained_mpixel_per_s,74.01
fbc_eco_fix,cell_area_um2,477588
fbc_eco_fix,core_area_um2,4.94375e+06
fbc_eco_fix,die_area_um2,5.04444e+06
fbc_eco_fix,excepted_endpoints,8239
fbc_eco_fix,exceptions,11
fbc_eco_fix,hold_slack_ns,0.072124
fbc_eco_fix,max_delays_ns,12.2
fbc_eco_fix,period_ns,12.2
fbc_eco_fix,power_mw,68.4946
fbc_eco_fix,setup_slack_ns,0.462211
fbc_eco_fix,synth_cells,35251
fbc_eco_fix,timed_endpoints,41818
fbc_eco_fix,wire_length_um,2.41956e+06
fbc_fix,bench_active_from_ns,32495
fbc_fix,bench_active_to_ns,244152
fbc_fix,bench_cycles,87828
fbc_fix,bench_decode_pixels_per_cycle,1
fbc_fix,bench_encode_pixels_per_cycle,1
fbc_fix,bench_idle_from_ns,2.01004e+06
fbc_fix,bench_idle_to_ns,2.05884e+06
fbc_fix,bench_run_from_ns,0
fbc_fix,bench_run_to_ns,1.0715e+06
fbc_fix,bench_scanout_latency_cycles,4
fbc_fix,bench_selfrefresh_from_ns,244152
fbc_fix,bench_selfrefresh_to_ns,455810
fbc_fix,bench_sustained_mpixel_per_s,74.01
fbc_fix,cell_area_um2,476612
fbc_fix,core_area_um2,4.94375e+06
fbc_fix,die_area_um2,5.04444e+06
fbc_fix,excepted_endpoints,8237
fbc_fix,exceptions,11
fbc_fix,hold_slack_ns,0.07229
fbc_fix,max_delays_ns,12.2
fbc_fix,period_ns,12.2
fbc_fix,power_mw,68.462
fbc_fix,setup_slack_ns,0.462211
fbc_fix,synth_cells,35232
fbc_fix,timed_endpoints,41806
fbc_fix,wire_length_um,2.40431e+06

name,figure,value
fbc,bench_active_from_ns,32495
fbc,bench_active_to_ns,244152
fbc,bench_cycles,87828
fbc,bench_decode_pixels_per_cycle,1
fbc,bench_encode_pixels_per_cycle,1
fbc,bench_idle_from_ns,2.02471e+06
fbc,bench_idle_to_ns,2.07351e+06
fbc,bench_run_from_ns,0
fbc,bench_run_to_ns,1.0715e+06
fbc,bench_scanout_latency_cycles,4
fbc,bench_selfrefresh_from_ns,244152
fbc,bench_selfrefresh_to_ns,455810
fbc,bench_sustained_mpixel_per_s,74.01
fbc,cell_area_um2,440962
fbc,core_area_um2,4.94375e+06
fbc,die_area_um2,5.04444e+06
fbc,excepted_endpoints,1476
fbc,exceptions,12
fbc,hold_slack_ns,0.075862
fbc,max_delays_ns,12.2
fbc,period_ns,12.2
fbc,power_mw,66.808
fbc,setup_slack_ns,0.420243
fbc,synth_cells,33445
fbc,timed_endpoints,32896
fbc,wire_length_um,2.24973e+06
fbc_eco,bench_active_from_ns,32495
fbc_eco,bench_active_to_ns,244152
fbc_eco,bench_cycles,87828
fbc_eco,bench_decode_pixels_per_cycle,1
fbc_eco,bench_encode_pixels_per_cycle,1
fbc_eco,bench_idle_from_ns,2.02471e+06
fbc_eco,bench_idle_to_ns,2.07351e+06
fbc_eco,bench_run_from_ns,0
fbc_eco,bench_run_to_ns,1.0715e+06
fbc_eco,bench_scanout_latency_cycles,4
fbc_eco,bench_selfrefresh_from_ns,244152
fbc_eco,bench_selfrefresh_to_ns,455810
fbc_eco,bench_sustained_mpixel_per_s,74.01
fbc_eco,cell_area_um2,441771
fbc_eco,core_area_um2,4.94375e+06
fbc_eco,die_area_um2,5.04444e+06
fbc_eco,eco_cells_changed,147
fbc_eco,excepted_endpoints,1476
fbc_eco,exceptions,12
fbc_eco,hold_slack_ns,0.075862
fbc_eco,max_delays_ns,12.2
fbc_eco,period_ns,12.2
fbc_eco,power_mw,66.8536
fbc_eco,setup_slack_ns,0.419266
fbc_eco,synth_cells,33461
fbc_eco,timed_endpoints,32906
fbc_eco,wire_length_um,2.27013e+06

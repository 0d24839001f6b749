name,figure,value
fbc,bench_cycles,87828
fbc,bench_decode_pixels_per_cycle,1
fbc,bench_encode_pixels_per_cycle,1
fbc,bench_scanout_latency_cycles,4
fbc,bench_sustained_mpixel_per_s,74.01
fbc,cell_area_um2,433665
fbc,core_area_um2,4.94375e+06
fbc,die_area_um2,5.04444e+06
fbc,excepted_endpoints,1460
fbc,exceptions,12
fbc,hold_slack_ns,0.057178
fbc,max_delays_ns,12.2
fbc,period_ns,12.2
fbc,power_mw,98.3666
fbc,setup_slack_ns,0.311476
fbc,synth_cells,33427
fbc,timed_endpoints,32606
fbc,wire_length_um,2.20747e+06

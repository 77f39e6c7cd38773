name,figure,value
mimas_odc,bench_active_end_ns,6201.42
mimas_odc,bench_active_start_ns,3120.62
mimas_odc,bench_cycles,10349
mimas_odc,bench_idle_end_ns,8924.79
mimas_odc,bench_idle_start_ns,6438.48
mimas_odc,bench_pixel_latency_cycles,25
mimas_odc,bench_pixels_per_cycle,2
mimas_odc,cell_area_um2,11183.5
mimas_odc,core_area_um2,40205.7
mimas_odc,die_area_um2,41094.8
mimas_odc,die_aspect,1.50016
mimas_odc,excepted_endpoints,0
mimas_odc,exceptions,4
mimas_odc,hold_slack_ns,0.003298
mimas_odc,period_ns,0.9259
mimas_odc,power_mw,126.71
mimas_odc,setup_slack_ns,0.020949
mimas_odc,synth_cells,78682
mimas_odc,timed_endpoints,50220
mimas_odc,wire_length_um,354860

name,figure,value
road_refiner,bench_cycles_per_pixel,1.994
road_refiner,bench_frame_pass_cycles,122943
road_refiner,bench_latency_cycles,18
road_refiner,cell_area_um2,761738
road_refiner,core_area_um2,4.42232e+06
road_refiner,die_area_um2,4.60832e+06
road_refiner,excepted_endpoints,8400
road_refiner,exceptions,25
road_refiner,hold_slack_ns,0.091276
road_refiner,max_delays_ns,7.352
road_refiner,period_ns,7.352
road_refiner,power_mw,29.9482
road_refiner,setup_slack_ns,0.178098
road_refiner,synth_cells,32526
road_refiner,timed_endpoints,68070
road_refiner,wire_length_um,3.44957e+06

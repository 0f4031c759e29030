name,figure,value
road_refiner,bench_cycles_per_pixel,1.994
road_refiner,bench_frame_pass_cycles,122943
road_refiner,bench_latency_cycles,18
road_refiner,cell_area_um2,690635
road_refiner,core_area_um2,4.28758e+06
road_refiner,die_area_um2,4.46779e+06
road_refiner,excepted_endpoints,8454
road_refiner,exceptions,27
road_refiner,hold_slack_ns,0.025509
road_refiner,max_delays_ns,7.352
road_refiner,period_ns,7.352
road_refiner,power_mw,9.42587
road_refiner,setup_slack_ns,0.117936
road_refiner,synth_cells,28903
road_refiner,timed_endpoints,68977
road_refiner,wire_length_um,3.43621e+06

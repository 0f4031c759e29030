name,figure,value
road_refiner,bench_cycles_per_pixel,1.994
road_refiner,bench_frame_pass_cycles,122943
road_refiner,bench_latency_cycles,18
road_refiner,cell_area_um2,718270
road_refiner,core_area_um2,4.34243e+06
road_refiner,die_area_um2,4.5215e+06
road_refiner,excepted_endpoints,8484
road_refiner,exceptions,27
road_refiner,hold_slack_ns,0.030086
road_refiner,max_delays_ns,7.352
road_refiner,period_ns,7.352
road_refiner,power_mw,9.97507
road_refiner,setup_slack_ns,1.33694
road_refiner,synth_cells,29939
road_refiner,timed_endpoints,69218
road_refiner,wire_length_um,3.44147e+06
road_refiner_163,bench_cycles_per_pixel,1.994
road_refiner_163,bench_frame_pass_cycles,122943
road_refiner_163,bench_latency_cycles,18
road_refiner_163,cell_area_um2,718270
road_refiner_163,core_area_um2,4.34243e+06
road_refiner_163,die_area_um2,4.5215e+06
road_refiner_163,excepted_endpoints,8484
road_refiner_163,exceptions,27
road_refiner_163,hold_slack_ns,0.030086
road_refiner_163,max_delays_ns,13.479
road_refiner_163,period_ns,6.127
road_refiner_163,power_mw,11.8707
road_refiner_163,setup_slack_ns,0.111942
road_refiner_163,synth_cells,29939
road_refiner_163,timed_endpoints,69218
road_refiner_163,wire_length_um,3.44147e+06

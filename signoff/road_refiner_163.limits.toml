# The 30 frames/s speed grade of the same block: 1920x1200 cameras at 30 frames/s,
# raster pixel clock 81.6 MHz, core clock twice that. Same ports, register map and
# pixel timing (18 cycles, one pixel per two cycles) as the 25 frames/s part; the ring,
# scan shift and capture clocks and every port budget in ns are the 25 frames/s part's.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                           # twice the planned 32,000

[limits]
ir_drop_pct = 1.6                       # 2% at 1.25 times the functional load

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.352                    # longest bound, as in the 25 frames/s part (test-mode reset, scan and
                                        # BIST outputs); bounds into and out of core_clk are one core period in the SDC

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 6.127                       # 163.2 MHz, twice the 81.6 MHz raster pixel clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["scan_clk*", "capture_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["census_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["result_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["map_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_pixel"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 20

[[goal]]
figure = "bench_frame_pass_cycles"
max = 154000

[[goal]]
figure = "die_area_um2"
max = 4610000                           # 2540 x 1814.3 um: 1.4:1 at 52% utilization, fixed at RTL freeze

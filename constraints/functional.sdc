set sdc_folder [file dirname [info script]]

# CORE CLOCK
# The 25 frames/s part runs at 136 MHz. A speed grade sets core_period before it reads
# these constraints (func_163.sdc).
if {![info exists core_period]} { set core_period 7.352 }
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# RING CLOCK
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

source [file join $sdc_folder common.sdc]

# CENSUS IN
set core_outside [at_mean_arrival core_clk]
set census_inputs [get_ports {census_valid census_line_start census_frame_start census_left[*] census_right[*]}]
set_input_delay {*}$core_outside -max 3.3 $census_inputs
set_input_delay {*}$core_outside -min 0.0 $census_inputs

# RESULT OUT
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_outside -max 2.9 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# MAP STREAM
set_input_delay {*}$core_outside -max 3.7 [get_ports map_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports map_tready]
set map_outputs [get_ports {map_tvalid map_tdata[*] map_tlast map_tuser}]
set_output_delay {*}$core_outside -max 3.7 $map_outputs
set_output_delay {*}$core_outside -min 0.0 $map_outputs

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# RESETS
# Both resets are asserted asynchronously and released through reset_sync, so only
# the wire to the synchronizer is bounded, and hold is left to the synchronizer.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# RING TO CORE CROSSING
# ring_clk and core_clk are asynchronous. Every path between them ends in a bit_sync
# or a handshake register, so the wire is bounded to one core period and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# CORE TO RING CROSSING
# The same bound holds the other way, into the ring-side synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# MEMORY BIST RESULT
# mbist_done and mbist_fail are read by the tester only after mbist_done has risen and
# then hold still, so they are bounded like an asynchronous output and take no hold check.
# The bound is the 136 MHz period in every grade, as for the test-mode outputs.
set mbist_outputs [get_ports {mbist_done mbist_fail}]
set_max_delay 7.352 -ignore_clock_latency -to $mbist_outputs
set_false_path -hold -to $mbist_outputs

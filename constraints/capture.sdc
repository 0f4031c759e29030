set sdc_folder [file dirname [info script]]

# MODE
set_case_analysis 1 [get_ports test_mode]    ;# the root muxes pass the group test clocks
# The tester may pulse scan_clk1 .. 3 in capture or hold them low. Held low, they leave
# scan_clk0 the only clock at the scan clock muxes, whatever their select.
set_case_analysis 0 [get_ports {scan_clk1 scan_clk2 scan_clk3}]

# CAPTURE CLOCK
# Every group and the ring capture on scan_clk0 through the scan clock muxes.
create_clock -name capture_clk -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk0]
set_clock_uncertainty -setup 1.2 [get_clocks capture_clk]
set_clock_uncertainty -hold 0.05 [get_clocks capture_clk]
set test_clocks {capture_clk capture_clk capture_clk capture_clk}

# SCAN CLOCK MUXES
# scan_en selects the clock of groups 1 to 3 and of the ring, and is data to the scan
# flops and clock gates as well. Its arc through the select is cut, so that its input
# delay does not run down the group trees. scripts/layout_metrics.tcl bounds its
# arrival at the three selects instead.
set_disable_timing -from S -to X [get_cells {u_scan_clock_mux*}]

source [file join $sdc_folder common.sdc]

# SCAN ENABLE
# scan_en changes at least 10 ns before the next rising edge of scan_clk0, and every
# scan enable must have settled by then: 40 ns less 10 ns.
set tester [at_mean_arrival capture_clk]
set_input_delay {*}$tester -max 30.0 [get_ports scan_en]
set_input_delay {*}$tester -min 0.0 [get_ports scan_en]

# RESETS
# In test mode the reset pins reach every register directly and are asynchronous to
# the capture clock, so the wire is bounded and hold is not checked.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay 7.352 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

source [file join $sdc_folder scan_ports.sdc]
source [file join $sdc_folder test_ports.sdc]
source [file join $sdc_folder stress.sdc]

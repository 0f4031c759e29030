set sdc_folder [file dirname [info script]]

# MODE
set_case_analysis 1 [get_ports test_mode]    ;# the muxes pass the capture clocks

# CAPTURE CLOCKS
# The four scan clock pins come from separate tester channels, so each carries its
# own capture clock with the same waveform.
create_clock -name capture_clk -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk0]
create_clock -name capture_clk1 -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk1]
create_clock -name capture_clk2 -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk2]
create_clock -name capture_clk3 -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk3]
set test_clocks {capture_clk capture_clk1 capture_clk2 capture_clk3}
set_clock_uncertainty -setup 1.2 [get_clocks $test_clocks]
set_clock_uncertainty -hold 0.05 [get_clocks $test_clocks]

# TESTER PIN SKEW
# Separate tester channels can place their capture edges up to 0.3 ns apart, so hold
# between two capture clocks carries that on top of the 0.05 ns. Chip integration
# must hold the skew between the scan_clk pins to 0.3 ns.
foreach launch $test_clocks {
    foreach capture $test_clocks {
        if {$launch ne $capture} {
            set_clock_uncertainty -hold 0.35 -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

source [file join $sdc_folder common.sdc]

# SCAN ENABLE
set tester [at_mean_arrival capture_clk]
set_input_delay {*}$tester -max 16.0 [get_ports scan_en]
set_input_delay {*}$tester -min 0.0 [get_ports scan_en]

# RESETS
# In test mode the reset pins reach every register directly and are asynchronous to
# the capture clocks, so the wire is bounded and hold is not checked.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay 7.352 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

source [file join $sdc_folder scan_ports.sdc]
source [file join $sdc_folder test_ports.sdc]

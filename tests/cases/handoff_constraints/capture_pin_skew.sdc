# The capture constraints with a second capture clock and the old tester pin skew added
# to hold between the two.
source constraints/capture.sdc
create_clock -name capture_clk1 -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk1]
set_clock_uncertainty -hold 0.35 -from [get_clocks capture_clk] -to [get_clocks capture_clk1]
set_clock_uncertainty -hold 0.35 -from [get_clocks capture_clk1] -to [get_clocks capture_clk]

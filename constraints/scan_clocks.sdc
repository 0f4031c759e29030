# SCAN CLOCKS
# The four groups shift on edges 10 ns apart, so that their supply current does not
# peak together.
create_clock -name scan_clk0 -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 40.0 -waveform {10.0 30.0} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 40.0 -waveform {20.0 40.0} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 40.0 -waveform {30.0 50.0} [get_ports scan_clk3]
set_clock_uncertainty -setup 1.2 [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

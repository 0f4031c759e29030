# SCAN INPUTS AND CLOCKS
# Outside scan the SoC holds the scan inputs and scan clocks low, so the first flop of
# each chain sees a constant on its scan input and no test clock passes the muxes.
set_case_analysis 0 [get_ports {scan_in[*]}]                              ;# held low outside scan
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}] ;# held low outside scan

# SCAN OUTPUTS
# Each chain's last flop also drives its scan_out pin, which is not read outside scan,
# so that wire is bounded like an asynchronous output.
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 7.352 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# The capture constraints with a second capture clock on scan_clk1, as a stale source
# with one clock for each scan pin would give.
source constraints/capture.sdc
create_clock -name capture_clk1 -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk1]

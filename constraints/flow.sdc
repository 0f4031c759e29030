set sdc_folder [file dirname [info script]]

# MODE
# test_mode and scan_en stay free, so that placement and repair see the functional
# and the shift paths in one run. mbist_en only loads its synchronizer.
set_case_analysis 0 [get_ports mbist_en]

source [file join $sdc_folder scan_clocks.sdc]
source [file join $sdc_folder functional.sdc]

# CLOCK MUXES
# With test_mode and scan_en free, the root muxes pass a functional or a test clock and
# the scan clock muxes of groups 1 to 3 pass scan_clk0 or the group's own scan clock,
# one at a time. scan_clk0 into any group is then timed as capture, each other scan
# clock within its group as shift, and no two of them against each other.
set_clock_groups -logically_exclusive -group {core_clk ring_clk} -group scan_clk0 -group scan_clk1 \
    -group scan_clk2 -group scan_clk3
# The arc from the select is cut as in capture.sdc, so that the scan_en tree is not
# timed into the group trees.
set_disable_timing -from S -to X [get_cells {u_scan_clock_mux*}]

set test_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
source [file join $sdc_folder scan_ports.sdc]

# SCAN ENABLE
# scan_en switches only between shift and capture, and capture.sdc gives it 30 ns of
# scan_clk0. Here it is timed from core_clk, which asks more, so that placement builds
# its tree.
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]

# SRAM HOLD
# The SRAMs' hold times grow steeply with the slew at their pins, which sign-off's
# extraction reads a little worse than the flow's. The flow keeps 0.1 ns more hold at
# their pins alone, so that the flops do not pay for it.
set_clock_uncertainty -hold 0.15 [get_pins {*u_macro/A_CLK *u_macro/B_CLK *u_macro/A_BIST_CLK *u_macro/B_BIST_CLK}]

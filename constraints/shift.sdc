set sdc_folder [file dirname [info script]]

# MODE
set_case_analysis 1 [get_ports test_mode]    ;# the root muxes pass the group test clocks
set_case_analysis 1 [get_ports scan_en]      ;# flops take their scan input, groups 1 to 3 their own scan clock
set_case_analysis 1 [get_ports core_rst_n]   ;# resets stay released while shifting
set_case_analysis 1 [get_ports ring_rst_n]   ;# resets stay released while shifting

source [file join $sdc_folder scan_clocks.sdc]
source [file join $sdc_folder common.sdc]

set test_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
source [file join $sdc_folder scan_ports.sdc]
source [file join $sdc_folder test_ports.sdc]
source [file join $sdc_folder stress.sdc]

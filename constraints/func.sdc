set sdc_folder [file dirname [info script]]

# MODE
set_case_analysis 0 [get_ports test_mode]    ;# the muxes pass the functional clocks
set_case_analysis 0 [get_ports scan_en]      ;# flops take their functional data
set_case_analysis 0 [get_ports mbist_en]     ;# memory BIST stays idle

source [file join $sdc_folder functional.sdc]

source [file join $sdc_folder idle_scan_ports.sdc]

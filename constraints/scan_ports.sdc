# Each scan port takes 16 ns of the clock that test_clocks names for its group: the
# group's own scan clock in shift, and the one capture clock in capture.
# The delays are added to any budget that the same file set before.
proc test_port_budget {clock ports} {
    set tester [at_mean_arrival $clock]
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$tester -max 16.0 -add_delay $inputs
        set_input_delay {*}$tester -min 0.0 -add_delay $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$tester -max 16.0 -add_delay $outputs
        set_output_delay {*}$tester -min 0.0 -add_delay $outputs
    }
}

# CHAINS 0 TO 3
test_port_budget [lindex $test_clocks 0] {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# CHAINS 4 TO 7
test_port_budget [lindex $test_clocks 1] {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

# CHAINS 8 TO 11
test_port_budget [lindex $test_clocks 2] {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}

# CHAINS 12 TO 15
test_port_budget [lindex $test_clocks 3] {scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}

# Each functional port takes 16 ns of the test clock of the group whose strip it
# serves. The flow keeps each port register in that group, so no port path crosses
# groups.

# GROUP 0: CENSUS IN
test_port_budget [lindex $test_clocks 0] {census_*}

# GROUP 1: MEMORY BIST
test_port_budget [lindex $test_clocks 1] {mbist_*}

# GROUP 2: REGISTER RING
test_port_budget [lindex $test_clocks 2] {ring_in_* ring_out_*}

# GROUP 3: RESULT OUT AND MAP STREAM
test_port_budget [lindex $test_clocks 3] {result_* map_*}

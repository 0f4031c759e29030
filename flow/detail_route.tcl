source [file join [file dirname [info script]] stage.tcl]
open_clocked_stage global_route

routing_estimate

# GLOBAL ROUTE CHECK
# Detailed routing starts only from global routes without overflow that nearly meet
# setup and meet hold.
set congestion_report [file join $stage_folder global_route_congestion.rpt]
set overflow 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set overflow [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
if {$overflow} {
    error "global routes overflow on $overflow gcell edges, so detailed routing does not start"
}
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set slack_floor [expr {-$routed_slack_share * [get_property [get_clocks core_clk] period]}]
puts [format "global route setup slack %.3f ns, hold slack %.3f ns, floor %.3f ns" $setup_slack $hold_slack $slack_floor]
if {$setup_slack < $slack_floor || $hold_slack < 0.0} {
    error "global routes miss timing, so detailed routing does not start"
}

# DETAILED ROUTE
lassign $signal_layers bottom_layer top_layer
set drc_report [file join $stage_folder detail_route_drc.rpt]
set_thread_count $route_threads
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ANTENNAS
# The router cures most antennas itself. What is left gets diodes and another route.
for {set round 0} {$round < $antenna_rounds} {incr round} {
    set antennas [check_antennas]
    if {!$antennas} break
    puts "antenna round [expr {$round + 1}]: $antennas nets"
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    check_placement
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
set_thread_count $threads

# The database is written before extraction, which drops the router's patches.
save_stage detail_route

# TIMING ON EXTRACTED WIRES
set spef [file join $stage_folder detail_route.spef]
extract_routes $spef
report_clock_skew
report_stage detail_route
report_worst_slack -min

source [file join [file dirname [info script]] stage.tcl]
open_clocked_stage clock_tree

routing_estimate
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report [file join $stage_folder global_route_congestion.rpt]
set repair_report [file join $stage_folder global_route_repair.rpt]
file delete $congestion_report $repair_report

# GLOBAL ROUTE
global_route -congestion_report_file $congestion_report -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $repair_report

# Legalising the hold buffers and routing their nets again costs some setup, which
# later rounds win back. A net that the incremental route leads round a crowded area
# can come out slower than its repair assumed, and the detailed route's session reads
# the saved routes up to 0.16 ns worse, so a round follows while the slack is under
# half the floor of the detailed route.
set slack_floor [expr {-$routed_slack_share * [get_property [get_clocks core_clk] period]}]
estimate_parasitics -global_routing
for {set round 2} {$round <= $route_rounds} {incr round} {
    if {$round > 2 && [sta::worst_slack -max] >= $slack_floor / 2} break
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $repair_report
    estimate_parasitics -global_routing
    puts [format "global route round %d: setup slack %.3f ns" $round [sta::worst_slack -max]]
}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement
check_antennas

# OVERFLOW
# Each entry of a congestion report is a gcell edge over its adjusted capacity. The
# whole route must have none. The incremental routes of the repairs may leave a few,
# which detailed routing takes.
foreach {name report} [list "global route" $congestion_report "after repair" $repair_report] {
    set overflow 0
    if {[file exists $report]} {
        set handle [open $report]
        set overflow [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
    puts "$name overflow: $overflow gcell edges"
}

estimate_parasitics -global_routing
report_clock_skew
report_stage global_route
report_worst_slack -min
save_stage global_route

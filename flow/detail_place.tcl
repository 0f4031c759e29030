source [file join [file dirname [info script]] stage.tcl]
open_stage scan_stitch

routing_estimate

# PORT BUFFERS
buffer_ports -inputs -outputs

# DESIGN RULES
# The fanout limit of 8 also builds the scan enable and reset trees.
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Setup is repaired once at the slow corner on placement wires, so that the report below
# shows what the RTL still has to mend. Hold waits for the clock tree.
repair_timing -setup

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
set slack_floor [expr {-$placed_slack_share * [get_property [get_clocks core_clk] period]}]
puts [format "placed setup slack %.3f ns, floor %.3f ns" [sta::worst_slack -max] $slack_floor]
save_stage detail_place

source [file join [file dirname [info script]] stage.tcl]
open_stage power_grid

routing_estimate

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage global_place
save_stage global_place

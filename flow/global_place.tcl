source [file join [file dirname [info script]] stage.tcl]
open_stage power_grid

routing_estimate

# CONSTANT NETS
# The tie nets are shared out by location after placement, so placement must not build
# buffer trees on them.
set tie_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend tie_nets [[$iterm getNet] getName] }
    }
}
set_dont_touch [get_nets $tie_nets]

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch [get_nets $tie_nets]

estimate_parasitics -placement
report_stage global_place
save_stage global_place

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

# MAP CHANNELS
# A map channel is open only at its west end, so every wire of a cell placed in it
# passes that mouth. In r40 the channels of the current banks 2 and 3 and of the prior
# banks 0 and 1 filled with logic from the west, and their mouths ran out of horizontal
# tracks. Global placement may fill a channel only partly. The blockages go before
# detailed placement, which takes them as hard and would clear the SRAMs' own registers
# out of the channels.
set map_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_(current|prior)_bank} [$inst getName]]} {
        set box [$inst getBBox]
        lappend map_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set channel_blockages {}
foreach {lower upper} [lsort -real -index 1 $map_boxes] {
    lassign $lower x1 - x2 y1
    set y2 [lindex $upper 1]
    lappend channel_blockages [create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $map_channel_density]
}

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }
unset_dont_touch [get_nets $tie_nets]

estimate_parasitics -placement
report_stage global_place
save_stage global_place

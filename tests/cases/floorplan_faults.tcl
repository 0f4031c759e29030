source [file join [file dirname [info script]] .. .. flow stage.tcl]

# A placed design with four faults that the floorplan check must each report.
read_db [file join $stage_folder $::env(FAULT_STAGE).odb]
set block [ord::get_db_block]

# SRAM TURNED BY 90 DEGREES
set macro [$block findInst u_line_bank0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90

# CELL IN THE KEEP-OUT
set x [dbu [expr {$keepout_from_west * $die_width}]]
set y [dbu [expr {$die_height - $keepout_below_north}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation $x $y
        break
    }
}

# PIN ON THE WRONG SIDE
place_pin -pin_name census_valid -layer Metal4 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# OPEN SUPPLY PIN
foreach inst [$block getInsts] {
    set supply [$inst findITerm VDD]
    if {$supply ne "NULL"} {
        $supply disconnect
        break
    }
}

write_db [file join $stage_folder floorplan_faults.odb]

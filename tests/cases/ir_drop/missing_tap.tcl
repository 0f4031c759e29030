source [file join [file dirname [info script]] .. .. .. flow stage.tcl]

# The VDD tap at the middle of the north edge taken off, so that the grid can no longer
# be fed as the floorplan says. The check must stop rather than solve without it.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]

set taken 0
foreach pin [[$block findBTerm VDD] getBPins] {
    foreach box [$pin getBoxes] {
        if {[$box yMax] == [$die yMax] && abs(([$box xMin] + [$box xMax]) / 2 - [$die xMax] / 2) < [$die xMax] / 20} {
            odb::dbBPin_destroy $pin
            incr taken
            break
        }
    }
}
if {$taken != 1} { error "found $taken VDD taps at the middle of the north edge" }
write_def $::env(FAULT_DEF)

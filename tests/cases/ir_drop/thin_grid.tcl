source [file join [file dirname [info script]] .. .. .. flow stage.tcl]

# The grid with seven of every eight TopMetal1 straps taken out, on both rails, so that
# the current reaches the rails over an eighth of the vertical straps. The drop must
# then exceed the limit.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]

proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    list [$via getBottomLayer] [$via getTopLayer]
}

set removed 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $topmetal1 && [$box getDY] > [$box getDX]} { lappend straps $box }
        }
    }
    set columns [lsort -integer -unique [lmap box $straps { $box xMin }]]
    set cuts {}
    foreach box $straps {
        if {[lsearch -exact $columns [$box xMin]] % 8} {
            lappend cuts [list [$box xMin] [$box xMax]]
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || $topmetal1 ni [via_layers $box]} continue
            foreach cut $cuts {
                if {[$box xMin] >= [lindex $cut 0] && [$box xMax] <= [lindex $cut 1]} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
puts "TopMetal1 straps removed: $removed"
write_def $::env(FAULT_DEF)

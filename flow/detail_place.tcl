source [file join [file dirname [info script]] stage.tcl]
open_stage scan_stitch

routing_estimate
set block [ord::get_db_block]

# SPARE CELLS
source [file join [file dirname [info script]] spare_cells.tcl]

# TIE CELLS
# Each tie cell serves up to 8 pins: runs of neighbouring tied pins along an SRAM's
# edge, and the reset pins of registers without a reset in serpentine order by rows.
# A tie cell for every pin, as the repair would make, costs 2,300 cells for the SRAMs
# alone, and a buffer tree behind one tie cell costs 400.
proc load_position {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tie_runs {loads} {
    global tie_fanout tie_band
    set by_owner [dict create]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set owner [expr {[[$inst getMaster] isBlock] ? [$inst getName] : "cells"}]
        lassign [load_position $iterm] x y
        set band [expr {int($y / $tie_band)}]
        dict lappend by_owner $owner [list $band [expr {$band % 2 ? -$x : $x}] $iterm $x $y]
    }
    set runs {}
    dict for {owner entries} $by_owner {
        set ordered [lsort -integer -index 0 [lsort -real -index 1 $entries]]
        for {set first 0} {$first < [llength $ordered]} {incr first $tie_fanout} {
            lappend runs [lrange $ordered $first [expr {$first + $tie_fanout - 1}]]
        }
    }
    return $runs
}

set tie_count 0
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {[$master getName] ni $tie_masters || [$tie isDoNotTouch]} continue
    set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    unset_dont_touch [get_nets [$net getName]]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach run [tie_runs $loads] {
        set name [format "tie_%s_%d" [expr {[$master getName] eq "sg13g2_tiehi" ? "high" : "low"}] $tie_count]
        set shared [odb::dbInst_create $block $master $name]
        set shared_net [odb::dbNet_create $block ${name}_net]
        [$shared findITerm [[$output getMTerm] getName]] connect $shared_net
        set xs {}
        set ys {}
        foreach entry $run {
            lassign $entry - - iterm x y
            $iterm disconnect
            $iterm connect $shared_net
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0}]
        set y [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]
        $shared setLocation [dbu $x] [dbu $y]
        $shared setPlacementStatus PLACED
        incr tie_count
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}
set_dont_touch [get_nets tie_*_net]
global_connect
puts "tie cells: $tie_count"

# FANOUT TREES
source [file join [file dirname [info script]] fanout_trees.tcl]
rebuild_fanout_trees
hold_control_trees
hold_scan_en_taps
global_connect

# PORT BUFFERS
buffer_ports -inputs -outputs

# DESIGN RULES
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Setup is repaired at the slow corner on placement wires, so that the report below
# shows what the RTL still has to mend. Sizing and pin swaps go first, and only what
# they leave gets buffers. Hold waits for the clock tree.
repair_timing -setup -sequence {size swap}
repair_timing -setup
size_control_trees

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
set slack_floor [expr {-$placed_slack_share * [get_property [get_clocks core_clk] period]}]
puts [format "placed setup slack %.3f ns, floor %.3f ns" [sta::worst_slack -max] $slack_floor]
save_stage detail_place

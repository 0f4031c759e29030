source [file join [file dirname [info script]] .. .. .. flow stage.tcl]

# A layout with three faults that the layout metrics must each report: hold delay cells
# of more than the hold budget, enough area to pass the utilization target, and one
# flop of scan group 1 clocked through a chain of delay cells.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr {[microns [$delay getWidth]] * [microns [$delay getHeight]]}]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_size * $keepout_size}]
set for_hold [expr {1.5 * $hold_buffer_limit * $cell_area}]
set for_utilization [expr {($target_utilization + 0.01) * $free_area - $cell_area - $macro_area}]
set count [expr {int(ceil(max($for_hold, $for_utilization) / $delay_area))}]

# HOLD CELLS
set x [$core xMin]
set y [$core yMin]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $delay hold_fault$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts [format "delay cells added: %d of %.0f um2" $count [expr {$count * $delay_area}]]

# CLOCK CHAIN
# The first flop on the tree of group 1 gets four delay cells in front of its clock pin.
set mux [lindex $core_clock_muxes 1]
set net NULL
foreach inst [$block getInsts] {
    if {[string match "$mux.*" [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
    }
}
set flop NULL
set nets [list $net]
while {$flop eq "NULL" && [llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in [dict values $scan_flops] && [[$iterm getMTerm] getName] eq "CLK"} {
            set flop $inst
            break
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}
if {$flop eq "NULL"} { error "no flop on the tree of $mux" }
set clock_pin [$flop findITerm CLK]
set previous [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
    set cell [odb::dbInst_create $block $delay clock_fault$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block clock_fault_net$stage]
    [$cell findITerm X] connect $previous
}
$clock_pin connect $previous
puts "[$flop getName] clocked through four delay cells"

# LATE SRAM CLOCK
# The clock pins of u_line_bank0's macro move onto the leaf net of one of its read
# registers, so that the macro reads its clock no earlier than they do.
set macro [$block findInst u_line_bank0.u_macro]
set leaf NULL
foreach inst [$block getInsts] {
    if {[string match {u_line_bank0.a_dout*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set leaf [[$inst findITerm CLK] getNet]
        break
    }
}
if {$leaf eq "NULL"} { error "no read register of u_line_bank0" }
foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} continue
    $iterm disconnect
    $iterm connect $leaf
}
puts "u_line_bank0.u_macro clocked from [$leaf getName]"
write_def $::env(FAULT_DEF)

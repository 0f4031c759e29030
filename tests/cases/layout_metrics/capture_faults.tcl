source [file join [file dirname [info script]] .. .. .. flow stage.tcl]

# A layout with two faults of the capture clock that the layout metrics must each
# report: the select of the scan clock mux of group 1 reached through a chain of delay
# cells, and the test clock of group 3 delayed in front of its root mux.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

proc mux_pin {wrapper pin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$wrapper.*" [$inst getName]]} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} { return $iterm }
        }
    }
    error "no pin $pin on a cell of $wrapper"
}

# The pin is moved behind a chain of delay cells placed on its own cell.
proc delay_chain {iterm count name} {
    global block delay
    set previous [$iterm getNet]
    $iterm disconnect
    lassign [[$iterm getInst] getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
        set cell [odb::dbInst_create $block $delay ${name}$stage]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $previous
        set previous [odb::dbNet_create $block ${name}_net$stage]
        [$cell findITerm X] connect $previous
    }
    $iterm connect $previous
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] behind $count delay cells"
}

# LATE SELECT
# Twelve delay cells take the select of group 1 well past 5 ns at the slow corner.
delay_chain [mux_pin u_scan_clock_mux1 S] 12 select_fault

# LATE GROUP
# Two delay cells put group 3 several tenths of a nanosecond behind the other groups.
delay_chain [mux_pin u_core_clock_mux3 A1] 2 group_fault

write_def $::env(FAULT_DEF)

source [file join [file dirname [info script]] .. flow stage.tcl]

set database $::env(METRICS_DEF)
set load $::env(IR_LOAD)
set folder $::env(METRICS_DIR)
set activity_file [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : ""}]
set activity_scope [expr {[info exists ::env(IR_ACTIVITY_SCOPE)] ? $::env(IR_ACTIVITY_SCOPE) : ""}]
if {$load ni {func shift}} { error "IR_LOAD is func or shift, not $load" }

set load_factor 1.25
set drop_limit 0.02                     ;# of the supply, per rail, at the factor times the load
set estimated_activity 0.1              ;# toggles per core_clk cycle at the inputs, without a workload
set shift_activity 1.0                  ;# toggles per scan clock cycle at every scan flop output

# TYPICAL CORNER
set typical_libs [concat [list [kit_view lib sg13g2_stdcell_typ_1p20V_25C.lib]] \
    [lmap master [list $line_master $map_master] { kit_view lib ${master}_typ_1p20V_25C.lib }]]
set supply_voltage 1.2

# DESIGN
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $typical_libs { read_liberty $lib }
read_def $database
read_sdc [file join constraints $load.sdc]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PARASITICS
# set_layer_rc also rewrites the layers' resistance in the database, which extraction
# and the grid solver read. The platform's via values are a tenth of the technology
# LEF's, and sign-off uses the LEF's, so those are put back before either runs.
set kit_ohms {}
foreach layer [$tech getLayers] { dict set kit_ohms [$layer getName] [$layer getResistance] }
proc restore_resistances {} {
    dict for {name ohms} $::kit_ohms { [$::tech findLayer $name] setResistance $ohms }
}
source $wire_rc
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    restore_resistances
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $extraction_rules
    set parasitics "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    restore_resistances
    set parasitics "estimated from placement"
}

# ACTIVITY
set estimate 0
if {$load eq "func" && $activity_file ne ""} {
    set scope_option [expr {$activity_scope ne "" ? [list -scope $activity_scope] : {}}]
    if {[file extension $activity_file] eq ".saif"} {
        read_saif {*}$scope_option $activity_file
    } else {
        read_vcd {*}$scope_option $activity_file
    }
    # Below the share of pins that sign-off asks the workload to annotate, the rest is
    # propagated and the result stays an estimate.
    set annotated 0
    set pins [concat [get_pins -hierarchical *] [get_ports *]]
    foreach pin $pins {
        if {[lindex [get_property $pin activity] 2] in {saif vcd}} { incr annotated }
    }
    set coverage [expr {double($annotated) / [llength $pins]}]
    set estimate [expr {$coverage < 0.95}]
    set activity [format "%sworkload from %s, %.1f%% of the pins annotated" \
        [expr {$estimate ? "ESTIMATE, " : ""}] [file tail $activity_file] [expr {100 * $coverage}]]
} elseif {$load eq "func"} {
    set_power_activity -input -activity $estimated_activity
    set activity [format "ESTIMATE, no workload activity: inputs toggle on %.2f of core_clk cycles, propagated" $estimated_activity]
    set estimate 1
} else {
    # Every scan flop output toggles on each shift cycle. The functional inputs are held,
    # and the scan inputs toggle with the chains.
    set scan_clock [lindex [all_clocks] 0]
    set flops {}
    foreach master [dict values $scan_flops] {
        lappend flops {*}[get_cells -quiet -filter "ref_name == $master" *]
    }
    if {![llength $flops]} { error "no scan flops in $database" }
    set_power_activity -input -activity 0.0
    set_power_activity -input_ports [get_ports {scan_in[*]}] -activity $shift_activity -clock $scan_clock
    set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] -activity $shift_activity -clock $scan_clock
    set activity [format "%d scan flops toggle every cycle of the %.0f MHz scan clocks, clock nets at the scan clocks" \
        [llength $flops] [expr {1e3 / [get_property $scan_clock period]}]]
}

# Propagation adds up the toggles at a gate's inputs, so a few levels of logic behind
# the registers can show several toggles a cycle. Without glitches, which sign-off does
# not count either, a net toggles at most once a cycle of the fastest clock. Outputs
# above that are held to it, in rounds, since a held input changes the weight of the
# others and can lift a gate further on. The few left after the last round stay above,
# which errs towards more current. Clock nets keep their two edges a cycle.
proc hold_to_cycle {clock rounds} {
    set period [$clock period]
    set outputs [get_pins -hierarchical * -filter "direction == output"]
    set held 0
    for {set round 0} {$round <= $rounds} {incr round} {
        set over {}
        foreach pin $outputs {
            if {![get_property $pin is_clock] && [lindex [get_property $pin activity] 0] * $period > 1.001} { lappend over $pin }
        }
        if {![llength $over] || $round == $rounds} break
        set_power_activity -pins $over -activity 1.0 -clock $clock
        incr held [llength $over]
    }
    list $held [llength $over]
}

set fastest [lindex [lsort -real -index 0 [lmap clock [all_clocks] { list [get_property $clock period] $clock }]] 0 1]
lassign [hold_to_cycle $fastest 4] held left
append activity [format ", %d outputs held to one toggle a %s cycle (%d left above)" $held [get_name $fastest] $left]

# POWER
# Each instance draws the factor times its own power, so that the grid is solved at the
# heavier load directly.
set scene [sta::cmd_scene]
set power 0.0
foreach inst [$block getInsts] {
    set timing_inst [sta::find_instance [$inst getName]]
    if {$timing_inst eq "NULL"} { error "[$inst getName] is not in the timing netlist" }
    set watts [lindex [sta::instance_power $timing_inst $scene] 3]
    set power [expr {$power + $watts}]
    psm::set_inst_power $inst $scene [expr {$load_factor * $watts}]
}

# SUPPLY TAPS
# The grid is fed only at the block's supply taps, each a square of the tap width on
# TopMetal2 at a share of the die's north and south edges. A tap that is not where the
# floorplan puts it stops the analysis.
proc tap_points {name} {
    global tap_shares tap_width
    set die [[ord::get_db_block] getDieArea]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set side [expr {$name eq "VDD" ? -1 : 1}]
    set points {}
    foreach share $tap_shares {
        set x [expr {$share * $width + $side * $tap_width}]
        foreach y [list [expr {$height - $tap_width / 2}] [expr {$tap_width / 2}]] { lappend points [list $x $y] }
    }
    return $points
}

proc on_pin {net_name x y} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { return 0 }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
            lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }] x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
        }
    }
    return 0
}

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ANALYSIS
proc worst_drop {voltage_file net_voltage} {
    set handle [open $voltage_file]
    gets $handle
    set worst {}
    set nodes 0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst - layer x y volts
        incr nodes
        set drop [expr {abs($volts - $net_voltage)}]
        if {![llength $worst] || $drop > [lindex $worst 0]} { set worst [list $drop $inst $layer $x $y] }
    }
    close $handle
    if {!$nodes} { error "no node voltages in $voltage_file" }
    return $worst
}

set rows {}
set failures 0
foreach name {VDD VSS} {
    set net_voltage [expr {$name eq "VDD" ? $supply_voltage : 0.0}]
    set sources [file join $folder ir_${load}_$name.vsrc]
    set handle [open $sources w]
    foreach point [tap_points $name] {
        lassign $point x y
        if {![on_pin $name $x $y]} {
            close $handle
            error [format "no %s tap on TopMetal2 at (%.3f, %.3f)" $name $x $y]
        }
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $tap_width $net_voltage]
    }
    close $handle

    set voltage_file [file join $folder ir_${load}_$name.voltage.csv]
    file delete $voltage_file
    analyze_power_grid -net $name -vsrc $sources -voltage_file $voltage_file
    lassign [worst_drop $voltage_file $net_voltage] drop inst layer x y
    set share [expr {$drop / $supply_voltage}]
    set verdict [expr {$share <= $drop_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    lappend rows [list $verdict $name $drop $share $inst $layer $x $y]
}

# REPORT
set report [file join $folder ir_$load.rpt]
set handle [open $report w]
puts $handle "Static IR drop, [expr {$load eq "func" ? "functional" : "shift"}] load[expr {$estimate ? " (estimate)" : ""}]"
puts $handle ""
puts $handle "database    $database"
puts $handle [format "corner      typical, %s, supply %.2f V" [file rootname [file tail [lindex $typical_libs 0]]] $supply_voltage]
puts $handle "constraints [file join constraints $load.sdc]"
puts $handle "parasitics  $parasitics"
puts $handle "activity    $activity"
puts $handle [format "power       %.2f mW, solved at %.2f times: %.2f mW" [expr {1e3 * $power}] $load_factor [expr {1e3 * $load_factor * $power}]]
puts $handle "sources     six taps a rail on TopMetal2, at [join $tap_shares {, }] of the north and south edges"
puts $handle [format "limit       %.1f%% of %.2f V per rail" [expr {100 * $drop_limit}] $supply_voltage]
puts $handle ""
puts $handle [format "%-7s  %-4s  %9s  %7s  %s" verdict net "drop (mV)" "drop %" "worst node"]
foreach row $rows {
    lassign $row verdict name drop share inst layer x y
    puts $handle [format "%-7s  %-4s  %9.1f  %7.2f  %s %s (%.1f, %.1f)" $verdict $name [expr {1e3 * $drop}] [expr {100 * $share}] $inst $layer $x $y]
}
puts $handle ""
close $handle
report_power >> $report

foreach row $rows {
    lassign $row verdict name drop share inst
    puts [format "%s IR %s %s: %.1f mV, %.2f%% of %.2f V at %.2f times the load, limit %.1f%%%s" \
        $verdict $load $name [expr {1e3 * $drop}] [expr {100 * $share}] $supply_voltage $load_factor \
        [expr {100 * $drop_limit}] [expr {$estimate ? " (estimate)" : ""}]]
}
exit [expr {$failures > 0}]

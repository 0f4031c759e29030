source [file join [file dirname [info script]] .. flow stage.tcl]

set database $::env(METRICS_DEF)
set load $::env(IR_LOAD)
set folder $::env(METRICS_DIR)
set activity_file [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : ""}]
set activity_scope [expr {[info exists ::env(IR_ACTIVITY_SCOPE)] ? $::env(IR_ACTIVITY_SCOPE) : ""}]
if {$load ni {func shift stress stress_fast}} { error "IR_LOAD is func, shift, stress or stress_fast, not $load" }

# A workload that was asked for and can't be read fails the load, and never leaves the
# estimate to stand alone.
proc fail_load {message} {
    puts "FAIL IR $::load: $message"
    exit 1
}
if {$load eq "func" && $activity_file ne ""} {
    if {![file isfile $activity_file] || ![file readable $activity_file]} { fail_load "no workload activity $activity_file" }
    if {[file size $activity_file] == 0} { fail_load "the workload activity $activity_file is empty" }
}

set load_factor 1.25
set drop_limit 0.02                     ;# of the supply, per rail, at the factor times the load
set estimated_activity 0.1              ;# toggles per core_clk cycle at the inputs, without a workload
set shift_activity 1.0                  ;# toggles per scan clock cycle at every scan flop output
set annotation_floor 0.95               ;# share of the pins that a workload file must annotate

# CORNER
# The stress loads are the shift load at the 1.5 V of the wafer-sort stress screen, on the
# cells' typical view at 1.50 V and on their fast view at 1.65 V, which draws the most
# current. Both are judged. The kit has no SRAM views above 1.32 V,
# so the SRAMs keep their typical 1.20 V views. They are deselected in test mode and draw
# clock and leakage power alone, which that view understates at the raised supply.
set corners {
    func        {typical typ_1p20V_25C 1.2}
    shift       {typical typ_1p20V_25C 1.2}
    stress      {typical typ_1p50V_25C 1.5}
    stress_fast {fast fast_1p65V_m40C 1.65}
}
lassign [dict get $corners $load] corner cell_view supply_voltage
set power_libs [concat [list [kit_view lib sg13g2_stdcell_$cell_view.lib]] \
    [lmap master [list $line_master $map_master] { sram_view ${master}_typ_1p20V_25C.lib }]]
set mode [expr {$load eq "func" ? "func" : "shift"}]
# The functional load of a speed grade is timed on the grade's own constraints.
set mode_sdc [file join constraints $mode.sdc]
if {$mode eq "func" && [info exists ::env(IR_FUNC_SDC)] && $::env(IR_FUNC_SDC) ne ""} { set mode_sdc $::env(IR_FUNC_SDC) }

# DESIGN
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $power_libs { read_liberty $lib }
read_def $database
read_sdc $mode_sdc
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
    # The extraction reaches the timer and the power analysis only through a file.
    set spef [file join $folder ir_$load.spef]
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    restore_resistances
    set parasitics "estimated from placement"
}

# ACTIVITY
# Propagation adds up the toggles at a gate's inputs, so a few levels of logic behind
# the registers can show several toggles a cycle. Without glitches, which sign-off does
# not count either, a net toggles at most once a cycle of the fastest clock. Outputs
# above that are held to it, in rounds, since a held input changes the weight of the
# others and can lift a gate further on. The few left after the last round stay above,
# which errs towards more current. Clock nets keep their two edges a cycle. The pin
# property is_clock is false on the clock tree's buffers, so the timing tool's own test
# of the clock network decides.
proc hold_to_cycle {clock rounds} {
    set period [$clock period]
    set outputs [get_pins -hierarchical * -filter "direction == output"]
    set held {}
    for {set round 0} {$round <= $rounds} {incr round} {
        set over {}
        foreach pin $outputs {
            if {![sta::is_clock $pin] && [lindex [get_property $pin activity] 0] * $period > 1.001} { lappend over $pin }
        }
        if {![llength $over] || $round == $rounds} break
        set_power_activity -pins $over -activity 1.0 -clock $clock
        lappend held {*}$over
    }
    list $held [llength $over]
}

set fastest [lindex [lsort -real -index 0 [lmap clock [all_clocks] { list [get_property $clock period] $clock }]] 0 1]
set estimate_held {}

proc hold_note {held left} {
    format "%d outputs held to one toggle a %s cycle (%d left above)" [llength $held] [get_name $::fastest] $left
}

# SAIF duration in core_clk cycles, from the file's own header
proc saif_cycles {file} {
    set handle [open $file]
    set header [read $handle 4096]
    close $handle
    if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $header - count unit]
        || ![regexp {\(DURATION\s+(\d+)\)} $header - duration]} {
        return ""
    }
    set seconds [expr {$duration * $count * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    set period [expr {1e-9 * [get_property [get_clocks core_clk] period]}]
    format "%.1f us, %.0f core_clk cycles" [expr {1e6 * $seconds}] [expr {$seconds / $period}]
}

set figures {}
if {$load eq "func"} {
    lappend figures estimate
    if {$activity_file ne ""} { lappend figures workload }
} else {
    lappend figures shift
}

proc set_estimate {} {
    set_power_activity -input -activity $::estimated_activity
    lassign [hold_to_cycle $::fastest 4] held left
    set ::estimate_held $held
    format "inputs toggle on %.2f of core_clk cycles, propagated, %s" $::estimated_activity [hold_note $held $left]
}

# Every connected pin is in the workload file, so reading it replaces the estimate's
# held outputs as well. Its toggles come from a zero-delay simulation and are kept as
# they are. The timing tool keeps no activity on the nets behind the SRAM read ports,
# whatever a file or a user sets there, so those pins are counted apart.
proc set_workload {} {
    global activity_file activity_scope annotation_floor
    unset_power_activity -input
    if {[llength $::estimate_held]} { unset_power_activity -pins $::estimate_held }
    set scope_option [expr {$activity_scope ne "" ? [list -scope $activity_scope] : {}}]
    set reader [expr {[file extension $activity_file] eq ".vcd" ? "read_vcd" : "read_saif"}]
    if {[catch {$reader {*}$scope_option $activity_file} message]} {
        fail_load "cannot read the workload activity $activity_file: $message"
    }
    set pins [concat [get_pins -hierarchical *] [get_ports *]]
    set annotated 0
    set silent 0
    foreach pin $pins {
        set origin [lindex [get_property $pin activity] 2]
        if {$origin in {saif vcd}} { incr annotated }
        if {$origin eq "unknown"} { incr silent }
    }
    set coverage [expr {double($annotated) / [llength $pins]}]
    set where [expr {$activity_scope ne "" ? " under $activity_scope" : ""}]
    if {$coverage < $annotation_floor} {
        fail_load [format "the workload activity %s annotates %.1f%% of the pins (%d of %d)%s, below %.0f%%" \
            $activity_file [expr {100 * $coverage}] $annotated [llength $pins] $where [expr {100 * $annotation_floor}]]
    }
    set length [saif_cycles $activity_file]
    format "%s%s%s, %.1f%% of the pins annotated (%d of %d), %d pins left without activity by the timing tool" \
        [file tail $activity_file] $where [expr {$length ne "" ? " ($length)" : ""}] [expr {100 * $coverage}] $annotated \
        [llength $pins] $silent
}

# Every scan flop output toggles on each shift cycle. The functional inputs are held,
# and the scan inputs toggle with the chains.
proc set_shift {} {
    global scan_flops shift_activity database
    set scan_clock [lindex [all_clocks] 0]
    set flops {}
    foreach master [dict values $scan_flops] {
        lappend flops {*}[get_cells -quiet -filter "ref_name == $master" *]
    }
    if {![llength $flops]} { error "no scan flops in $database" }
    set_power_activity -input -activity 0.0
    set_power_activity -input_ports [get_ports {scan_in[*]}] -activity $shift_activity -clock $scan_clock
    set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] -activity $shift_activity -clock $scan_clock
    lassign [hold_to_cycle $::fastest 4] held left
    format "%d scan flops toggle every cycle of the %.0f MHz scan clocks, clock nets at the scan clocks, %s" \
        [llength $flops] [expr {1e3 / [get_property $scan_clock period]}] [hold_note $held $left]
}

# POWER
# Each instance draws the factor times its own power, so that the grid is solved at the
# heavier load directly.
proc load_instances {} {
    set scene [sta::cmd_scene]
    set power 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set timing_inst [sta::find_instance [$inst getName]]
        if {$timing_inst eq "NULL"} { error "[$inst getName] is not in the timing netlist" }
        set watts [lindex [sta::instance_power $timing_inst $scene] 3]
        set power [expr {$power + $watts}]
        psm::set_inst_power $inst $scene [expr {$::load_factor * $watts}]
    }
    return $power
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

set sources {}
foreach name {VDD VSS} {
    set net_voltage [expr {$name eq "VDD" ? $supply_voltage : 0.0}]
    set source_file [file join $folder ir_${load}_$name.vsrc]
    set handle [open $source_file w]
    foreach point [tap_points $name] {
        lassign $point x y
        if {![on_pin $name $x $y]} {
            close $handle
            error [format "no %s tap on TopMetal2 at (%.3f, %.3f)" $name $x $y]
        }
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $tap_width $net_voltage]
    }
    close $handle
    dict set sources $name $source_file
}

# One solve of both rails for each figure, each with its own activity and power report.
set results {}
foreach figure $figures {
    set activity [set_$figure]
    set power [load_instances]
    set power_file [file join $folder ir_${load}_$figure.power]
    file delete $power_file
    report_power > $power_file
    set rows {}
    foreach name {VDD VSS} {
        set net_voltage [expr {$name eq "VDD" ? $supply_voltage : 0.0}]
        set voltage_file [file join $folder ir_${load}_${figure}_$name.voltage.csv]
        file delete $voltage_file
        analyze_power_grid -net $name -vsrc [dict get $sources $name] -voltage_file $voltage_file
        lassign [worst_drop $voltage_file $net_voltage] drop inst layer x y
        dict set rows $name [list $drop [expr {$drop / $supply_voltage}] $inst $layer $x $y]
    }
    dict set results $figure [dict create activity $activity power $power rows $rows]
}

# The verdict of each rail is on the heavier figure, the one with the larger drop there.
set failures 0
set verdicts {}
foreach name {VDD VSS} {
    set heaviest [lindex [lsort -real -decreasing -index 1 [lmap figure $figures {
        list $figure [lindex [dict get $results $figure rows $name] 0]
    }]] 0 0]
    set share [lindex [dict get $results $heaviest rows $name] 1]
    set verdict [expr {$share <= $drop_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    dict set verdicts $name [list $verdict $heaviest]
}

# REPORT
proc node_text {row} {
    lassign $row drop share inst layer x y
    format "%9.1f  %7.2f  %s %s (%.1f, %.1f)" [expr {1e3 * $drop}] [expr {100 * $share}] $inst $layer $x $y
}

set report [file join $folder ir_$load.rpt]
set handle [open $report w]
set titles {
    func        "functional load"
    shift       "shift load"
    stress      "shift load at the stress supply"
    stress_fast "shift load at the stress supply, fast view"
}
puts $handle "Static IR drop, [dict get $titles $load]"
puts $handle ""
puts $handle "database    $database"
puts $handle [format "corner      %s, %s, supply %.2f V" $corner [file rootname [file tail [lindex $power_libs 0]]] $supply_voltage]
if {$mode ne $load} {
    puts $handle "srams       [join [lmap lib [lrange $power_libs 1 end] { file rootname [file tail $lib] }] {, }], deselected in test mode"
}
puts $handle "constraints $mode_sdc"
puts $handle "parasitics  $parasitics"
puts $handle "sources     six taps a rail on TopMetal2, at [join $tap_shares {, }] of the north and south edges"
puts $handle [format "limit       %.1f%% of %.2f V per rail, at %.2f times the load" [expr {100 * $drop_limit}] $supply_voltage $load_factor]
if {$load eq "func" && [llength $figures] == 1} {
    puts $handle "workload    none given, so the estimate stands alone"
}
puts $handle ""
puts $handle [format "%-7s  %-4s  %-8s  %9s  %7s  %s" verdict net figure "drop (mV)" "drop %" "worst node"]
foreach name {VDD VSS} {
    lassign [dict get $verdicts $name] verdict heaviest
    puts $handle [format "%-7s  %-4s  %-8s  %s" $verdict $name $heaviest [node_text [dict get $results $heaviest rows $name]]]
}
foreach figure $figures {
    set power [dict get $results $figure power]
    puts $handle ""
    puts $handle "[string totitle $figure]"
    puts $handle ""
    puts $handle "activity    [dict get $results $figure activity]"
    puts $handle [format "power       %.2f mW, solved at %.2f times: %.2f mW" [expr {1e3 * $power}] $load_factor [expr {1e3 * $load_factor * $power}]]
    puts $handle ""
    puts $handle [format "%-4s  %9s  %7s  %s" net "drop (mV)" "drop %" "worst node"]
    foreach name {VDD VSS} {
        puts $handle [format "%-4s  %s" $name [node_text [dict get $results $figure rows $name]]]
    }
}
foreach figure $figures {
    set power_file [file join $folder ir_${load}_$figure.power]
    set power_handle [open $power_file]
    puts $handle ""
    puts $handle "Power, $figure"
    puts $handle ""
    puts -nonewline $handle [read $power_handle]
    close $power_handle
    file delete $power_file
}
close $handle

foreach name {VDD VSS} {
    lassign [dict get $verdicts $name] verdict heaviest
    set others [lmap figure $figures {
        if {$figure eq $heaviest} continue
        format "%s %.2f%%" $figure [expr {100 * [lindex [dict get $results $figure rows $name] 1]}]
    }]
    lassign [dict get $results $heaviest rows $name] drop share
    puts [format "%s IR %s %s: %.1f mV, %.2f%% of %.2f V at %.2f times the %s load%s, limit %.1f%%" \
        $verdict $load $name [expr {1e3 * $drop}] [expr {100 * $share}] $supply_voltage $load_factor $heaviest \
        [expr {[llength $others] ? " (heavier than [join $others {, }])" : ""}] [expr {100 * $drop_limit}]]
}
exit [expr {$failures > 0}]

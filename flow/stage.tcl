source [file join [file dirname [info script]] settings.tcl]

# Every view of the nominal and the stress corners is read before the database, so that
# each scene can name its own. A scene takes only libraries read before it, and with
# define_corners the flow's mode took every corner.
proc read_corners {} {
    global corner_libs stress_corner_libs
    set views {}
    foreach libs [concat [dict values $corner_libs] [dict values $stress_corner_libs]] {
        foreach lib $libs {
            if {$lib ni $views} { lappend views $lib }
        }
    }
    foreach lib $views { read_liberty $lib }
    dict for {corner libs} $corner_libs { define_scene $corner -liberty $libs }
}

# A stage starts from the checkpoint that the one before it saved.
proc open_stage {previous} {
    global stage_folder flow_sdc wire_rc threads dont_use
    set_thread_count $threads
    read_corners
    read_db [file join $stage_folder $previous.odb]
    read_sdc $flow_sdc
    source $wire_rc
    set_dont_use $dont_use
}

# Placement and repair judge wires by a global route on the signal layers, with the
# layer adjustments of the router.
proc routing_estimate {} {
    global routing_adjustments signal_layers
    dict for {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal [join $signal_layers -]
}

proc save_stage {name} {
    global stage_folder
    write_db [file join $stage_folder $name.odb]
    write_def [file join $stage_folder $name.def]
    write_verilog [file join $stage_folder $name.v]
}

proc report_stage {name} {
    global stage_folder
    set cells 0
    set flops 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr cells
        if {[$master isSequential]} { incr flops }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set summary [format "%s: %d cells, %d of them registers, %.0f um2 of cells, setup WNS %.3f ns, TNS %.3f ns" \
        $name $cells $flops $area [sta::worst_slack -max] [sta::total_negative_slack -max]]
    puts $summary

    set report [file join $stage_folder $name.rpt]
    set handle [open $report w]
    puts $handle $summary
    close $handle
    report_design_area >> $report
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 -corner slow >> $report
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_extent {pattern} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set xs [concat [lmap box $boxes { lindex $box 0 }] [lmap box $boxes { lindex $box 2 }]]
    set ys [concat [lmap box $boxes { lindex $box 1 }] [lmap box $boxes { lindex $box 3 }]]
    lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] { microns $value }
}

# The net of a port, made if the netlist has none, as for an input that nothing reads yet.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

proc pin_region {names side from to} {
    set_io_pin_constraint -pin_names [port_names $names] -region [format {%s:%.2f-%.2f} $side $from $to]
}

# Pins by side: census in at the west above the line buffer column, results at the east
# above the map column, the map stream south of the map column, the ring, clocks and
# resets at the south centre, test control at the north centre, and the scan pins of
# each group above its strip. Strips are given as their x bounds, west to east.
proc place_block_pins {strips} {
    global die_width core_margin pin_layers scan_groups chains_per_group
    set core [[ord::get_db_block] getCoreArea]
    set core_uy [microns [$core yMax]]
    set line_top [lindex [macro_extent {u_line_bank}] 3]
    lassign [macro_extent {u_(prior|current)_bank}] map_x - - map_top
    set centre [expr {$die_width / 2}]

    clear_io_pin_constraints
    pin_region {census_*} left [expr {$line_top + $core_margin}] $core_uy
    pin_region {result_*} right [expr {$map_top + $core_margin}] $core_uy
    pin_region {map_*} bottom [expr {$map_x - 160.0}] [expr {$map_x - $core_margin}]
    pin_region {ring_in_* ring_out_*} bottom [expr {$centre + 110.0}] [expr {$centre + 250.0}]
    pin_region {core_clk core_rst_n ring_clk ring_rst_n} bottom [expr {$centre - 100.0}] [expr {$centre + 100.0}]
    pin_region {scan_en test_mode mbist_*} top [expr {$centre - 100.0}] [expr {$centre + 100.0}]

    for {set group 0} {$group < $scan_groups} {incr group} {
        set names [list scan_clk$group]
        for {set chain [expr {$group * $chains_per_group}]} {$chain < ($group + 1) * $chains_per_group} {incr chain} {
            lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
        set west [lindex $strips $group]
        set east [lindex $strips [expr {$group + 1}]]
        set quarter [expr {($east - $west) / 4}]
        pin_region $names top [expr {$west + $quarter}] [expr {$east - $quarter}]
    }

    lassign $pin_layers horizontal_pins vertical_pins
    place_pins -hor_layers $horizontal_pins -ver_layers $vertical_pins -min_distance 2 -min_distance_in_tracks
}

source [file join [file dirname [info script]] stage.tcl]
open_clocked_stage detail_route

routing_estimate
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
# The routed stage's extraction is read back, since an extraction in this session would
# drop the router's patches from the database.
read_corner_spefs [file join $stage_folder detail_route.spef]

# The platform's view of the map SRAMs limits their outputs to 6.4e-14 pF, a unit slip
# that no wire meets, so SRAM pins are left out of the count of design rule misses.
proc rule_misses {} {
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set misses 0
    foreach line [split $report \n] {
        if {[string match *VIOLATED* $line] && ![string match *u_macro/* $line]} { incr misses }
    }
    return $misses
}

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set misses [rule_misses]
puts [format "routed setup slack %.3f ns, hold slack %.3f ns, %d design rule misses" $setup_slack $hold_slack $misses]

# MANUFACTURING GRID
# The grid and its taps are drawn on the 5 nm grid. A supply shape off it would reach
# the GDS as drawn, so the stage stops on one.
set grid [[ord::get_db_tech] getManufacturingGrid]
set off_grid 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { lappend boxes $box }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
    }
    foreach box $boxes {
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid} { incr off_grid; break }
        }
    }
}
if {$off_grid} { error "$off_grid supply shapes lie off the manufacturing grid" }

# KEEP-OUT SPACING
# The grid cuts its straps at the keep-out's routing blockages, in places closer than
# the layer's spacing. Such strap ends are shortened to keep it, and a via that reaches
# into that space is removed: its rail still takes the supply from the next strap.
set shortened 0
foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    set layer [$area getTechLayer]
    set spacing [$layer getSpacing]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                if {$x2 <= [$area xMin] || $x1 >= [$area xMax]} continue
                set start [expr {[$area yMax] + $spacing}]
                set end [expr {[$area yMin] - $spacing}]
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
                    if {($y1 >= [$area yMax] && $y1 < $start) || ($y2 <= [$area yMin] && $y2 > $end)} {
                        odb::dbSBox_destroy $box
                        incr shortened
                    }
                    continue
                }
                if {[$box getTechLayer] ne $layer} continue
                if {$y1 >= [$area yMax] && $y1 < $start} {
                    set y1 [expr {int(ceil(double($start) / $grid)) * $grid}]
                } elseif {$y2 <= [$area yMin] && $y2 > $end} {
                    set y2 [expr {int(floor(double($end) / $grid)) * $grid}]
                } else {
                    continue
                }
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
                incr shortened
            }
        }
    }
}
puts "strap ends shortened and vias removed beside the keep-out: $shortened"

# SLOW NETS ON MISSED PATHS
# Long nets in the channels between the line banks extract at about twice the
# capacitance of their estimate (0.09 pF against 0.04 pF on 390 um in g3), so a path
# that placement and routing met can miss here with slews near 1.7 ns, behind drivers
# that have no larger size. Each net on the worst path into an endpoint under the
# margin whose driver's slew exceeds the limit gets a buffer after its driver, ahead of
# the repairs, which sized three cells and buffered none of these nets in three rounds.
set path_slew_limit 0.8
set path_buffer sg13g2_buf_8
proc buffer_slow_nets {margin} {
    global path_slew_limit path_buffer
    set buffered [dict create]
    set kept [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $path_slew_limit} continue
            if {[string match *u_macro/* [get_full_name $pin]]} continue
            set net [get_nets -of_objects $pin]
            set name [get_full_name $net]
            if {[dict exists $buffered $name] || [dict exists $kept $name]} continue
            # Port buffers and other cells under dont_touch keep their nets.
            if {[catch {insert_buffer -buffer_cell $path_buffer -net $name -buffer_name eco_slow}]} {
                dict set kept $name 1
                continue
            }
            dict set buffered $name 1
        }
    }
    puts "slow nets buffered on missed paths: [dict size $buffered], [dict size $kept] under dont_touch"
}

# REPAIR ROUNDS
# Only new and resized cells may move, so that the routes of the rest stay. Each round
# is written out before its extraction, which drops the router's patches.
lassign $signal_layers bottom_layer top_layer
set drc_report [file join $stage_folder eco_drc.rpt]
set spef [file join $stage_folder eco.spef]
set round 0
# The first round always runs: this extraction reads some capacitance a few percent
# under sign-off's, so design rules are repaired with a margin even where none is missed.
while {$round < $eco_rounds && (!$round || $setup_slack < 0.0 || $hold_slack < 0.0 || $misses)} {
    incr round
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

    global_route -start_incremental
    # The first round ends the capture balance on extracted wires, ahead of the repairs.
    # It stops within the target: on r36 the two leg buffers that it added under the
    # limits cost 125 hold buffers on the paths into groups 1 and 2.
    if {$round == 1} { balance_capture eco 0 {slow fast} $capture_balance_target }
    buffer_slow_nets $eco_setup_margin
    repair_design -slew_margin $eco_rule_margin -cap_margin $eco_rule_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -skip_cell_moves {*}$hold_repair_options
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental

    set_thread_count $route_threads
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    for {set antenna_round 0} {$antenna_round < $antenna_rounds && [check_antennas]} {incr antenna_round} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        global_connect
        detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    }
    set_thread_count $threads
    check_placement
    save_stage eco

    extract_routes $spef
    set setup_slack [sta::worst_slack -max]
    set hold_slack [sta::worst_slack -min]
    set misses [rule_misses]
    puts [format "ECO round %d: setup slack %.3f ns, hold slack %.3f ns, %d design rule misses" $round $setup_slack $hold_slack $misses]
    set members [capture_members]
    foreach corner {slow fast} {
        set text "ECO round $round: capture group means at $corner"
        dict for {group mean} [capture_group_means capture_$corner $members] { append text [format " %s:%.3f" $group $mean] }
        puts $text
    }
}

if {!$round} {
    puts "timing met, no cells changed"
    save_stage eco
    file copy -force [file join $stage_folder detail_route.spef] $spef
}
report_stage eco
report_worst_slack -min

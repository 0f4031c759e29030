source [file join [file dirname [info script]] stage.tcl]

# A metal-only change on a released database: the change file moves pins of spare
# cells, revision ties and the cells they meet from net to net, and only the nets it
# touches are routed again. Every instance keeps its master, place and orientation.
set base_folder $stage_folder
set stage_folder [file join build eco]
file mkdir $stage_folder
set changed_def [file join $stage_folder changed.def]
set routed_def [file join $stage_folder routed.def]
set final_def [file join $stage_folder final.def]
set route_list [file join $stage_folder routed_nets.txt]
set dont_touch_list [file join $stage_folder dont_touch.txt]
lassign $signal_layers bottom_layer top_layer

# The router moves wires of untouched nets too, whatever their wire type or dont_touch.
# So the touched nets are routed in a second session of the router, where every other
# net is special, and a third session reads the DEF that joins both. ECO_SESSION tells
# this script which session it runs.
set session change
if {[info exists ::env(ECO_SESSION)]} { set session $::env(ECO_SESSION) }

proc read_design {def} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_def $def
}

proc read_lines {file} {
    set handle [open $file]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    return $lines
}

proc run_session {name} {
    set ::env(ECO_SESSION) $name
    exec [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
    unset ::env(ECO_SESSION)
}

proc check_routes {report} {
    set antennas [check_antennas]
    drt::check_drc -output_file $report
    if {![file exists $report]} { error "ECO: no DRC report $report" }
    set markers [regexp -all -line {^violation type} [join [read_lines $report] \n]]
    puts "ECO: $antennas antenna nets, $markers router markers in $report"
}

if {$session eq "change"} {
    set_thread_count $threads
    read_db [file join $base_folder final.odb]
    set block [ord::get_db_block]

    # BASE INSTANCES
    proc instance_record {} {
        set record [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
        return $record
    }
    set base_instances [instance_record]

    # CHANGE
    # A pin leaves its net for the named one, which is made if the base has none. Spares and
    # their tie nets are dont_touch, so each is opened for the move and closed again.
    set touched [dict create]
    set moved 0
    set opened {}
    proc eco_connect {inst_name pin_name net_name} {
        global block touched moved opened
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "ECO: no instance $inst_name" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { error "ECO: $inst_name has no pin $pin_name" }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        set old [$iterm getNet]
        set inst_held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach held [list $old $net] {
            if {$held ne "NULL"} {
                dict set touched [$held getName] [$held isDoNotTouch]
                $held setDoNotTouch 0
            }
        }
        if {$old ne "NULL"} {
            $iterm disconnect
        } else {
            lappend opened $iterm
        }
        $iterm connect $net
        $inst setDoNotTouch $inst_held
        incr moved
    }
    source $::env(ECO_CHANGE)
    dict for {name held} $touched {
        set net [$block findNet $name]
        if {$net ne "NULL"} { $net setDoNotTouch $held }
    }
    puts "ECO: $moved pins moved, [dict size $touched] nets touched"

    # INSTANCES UNCHANGED
    set changed {}
    dict for {name entry} [instance_record] {
        if {![dict exists $base_instances $name]} {
            lappend changed "added $name"
        } elseif {[dict get $base_instances $name] ne $entry} {
            lappend changed "changed $name"
        }
    }
    dict for {name entry} $base_instances {
        if {[$block findInst $name] eq "NULL"} { lappend changed "removed $name" }
    }
    if {[llength $changed]} { error "ECO: instances differ from the base: [lrange $changed 0 9]" }

    # PINS UNDER OTHER NETS
    # A pin that had no net in the base, such as a spare's output, may lie under the
    # Metal2 wire of another net. Where one such wire covers the whole pin, with the
    # spacing that a Via1 beside it needs, the pin has no access while the wire is held.
    # That net is then routed again too, and keeps its wire for the router to mend.
    set metal2 [[ord::get_db_tech] findLayer $bottom_layer]
    set reach [expr {[$metal2 getSpacing] + [$metal2 getWidth] / 2}]
    set pins {}
    foreach iterm $opened {
        if {[$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set released [dict create]
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $touched [$net getName]]} continue
        set bounds [$wire getBBox]
        set near {}
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {[$bounds xMin] - $reach <= $x0 && [$bounds yMin] - $reach <= $y0 && [$bounds xMax] + $reach >= $x1 && [$bounds yMax] + $reach >= $y1} {
                lappend near $pin
            }
        }
        if {![llength $near]} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [$shape getTechLayer] ne $metal2} continue
            set box [$shape getBox]
            foreach pin $near {
                lassign $pin x0 y0 x1 y1
                if {[$box xMin] - $reach <= $x0 && [$box yMin] - $reach <= $y0 && [$box xMax] + $reach >= $x1 && [$box yMax] + $reach >= $y1} {
                    dict set released [$net getName] $pin
                }
            }
        }
    }
    puts "ECO: [llength $pins] pins without a net in the base, [dict size $released] nets over them released: [dict keys $released]"

    # TOUCHED NETS UNROUTED
    set handle [open $route_list w]
    dict for {name held} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts $handle $name
    }
    foreach name [dict keys $released] { puts $handle $name }
    close $handle

    # A DEF has no dont_touch, so the saving session sets it again from this list.
    set handle [open $dont_touch_list w]
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} { puts $handle "instance [$inst getName]" }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} { puts $handle "net [$net getName]" }
    }
    close $handle
    write_def $changed_def

    run_session route
    exec python3 [file join scripts splice_nets.py] $changed_def $routed_def $route_list $final_def >@ stdout 2>@ stderr
    run_session save
}

if {$session eq "route"} {
    set_thread_count $threads
    read_design $changed_def
    set block [ord::get_db_block]

    # HELD NETS
    # Each untouched signal net becomes special and its wire special wires of the same
    # shapes, vias included, which the router keeps as they are. A special net has no
    # non-default rule, so a clock net with one gets a second special wire for the route
    # alone, its wires widened by the extra spacing of the rule.
    set routed [dict create]
    foreach name [read_lines $route_list] { dict set routed $name 1 }
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    set held 0
    set margins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} continue
        set wire [$net getWire]
        set rule [$net getNonDefaultRule]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            if {$rule ne "NULL"} {
                set margin_wire [odb::dbSWire_create $net ROUTED]
                lappend margins $margin_wire
            }
            $shapes begin $wire
            while {[$shapes next $shape]} {
                set box [$shape getBox]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set via_box [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
                } else {
                    set layer [$shape getTechLayer]
                    odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                        set margin [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
                        odb::dbSBox_create $margin_wire $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE
                    }
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        foreach iterm [$net getITerms] { $iterm setSpecial }
        incr held
    }
    puts "ECO: $held nets held, [llength $margins] of them with a non-default rule, [dict size $routed] nets to route"

    # ROUTING OF THE TOUCHED NETS
    # The router's own count at the end takes in the margins where they meet other held
    # wires and the supply grid, and it may try to mend antennas of held clock nets. The
    # checks below run once the margins are gone.
    routing_estimate
    dict for {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -verbose
    set_thread_count $route_threads
    detailed_route -output_drc [file join $stage_folder eco_drc.rpt] -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set_thread_count $threads
    foreach margin_wire $margins { odb::dbSWire_destroy $margin_wire }
    check_routes [file join $stage_folder routed_drc.rpt]

    # A DEF takes no special wire that is odd in width both ways, as some patches are, so
    # the held nets go back to regular nets without wires before the DEF is written.
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        $net destroySWires
        $net clearSpecial
        foreach iterm [$net getITerms] { $iterm clearSpecial }
    }
    write_def $routed_def
}

if {$session eq "save"} {
    set_thread_count $threads
    read_corners
    read_design $final_def
    read_timing_modes
    source $wire_rc
    set_dont_use $dont_use
    set block [ord::get_db_block]

    # DONT TOUCH
    foreach line [read_lines $dont_touch_list] {
        if {![regexp {^(instance|net) (.+)$} $line -> kind name]} { error "ECO: unparsed line of $dont_touch_list: $line" }
        set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
        if {$object eq "NULL"} { error "ECO: no $kind $name in $final_def" }
        $object setDoNotTouch 1
    }

    check_routes [file join $stage_folder final_drc.rpt]
    write_db [file join $stage_folder final.odb]
    write_verilog [file join $stage_folder final.v]

    # GDS
    exec klayout -zz -r [file join [file dirname [info script]] merge_gds.py] \
        -rd def_file=$final_def -rd gds_file=[file join $stage_folder $design_top.gds] \
        -rd lef_files=[join [concat [list $tech_lef $cell_lef] $macro_lefs] { }] \
        -rd kit_gds=[join $kit_gds { }] -rd layer_map=$layer_map >@ stdout 2>@ stderr

    # TIMING ON EXTRACTED WIRES
    set spef [file join $stage_folder final.spef]
    extract_routes $spef
    report_stage final
    report_worst_slack -min
}

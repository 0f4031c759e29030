source [file join [file dirname [info script]] .. flow stage.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set require_chains [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)}]
set failures 0

# USED SPARES
# An ECO's list of the spares it uses, a CSV with the instance first.
set used_list [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : ""}]
set used [dict create]
if {$used_list ne ""} {
    set handle [open $used_list]
    set header ""
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        set instance [string trim [lindex [split $line ,] 0]]
        if {$header eq ""} { set header $instance; continue }
        dict set used $instance 1
    }
    close $handle
    if {$header ne "instance"} { error "$used_list: the header must start with instance" }
}

proc result {ok what} {
    if {!$ok} { incr ::failures }
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
lassign $core core_lx core_ly core_ux core_uy
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# KEEP-OUT
set keepout_x [expr {$keepout_from_west * $die_width - $keepout_size / 2}]
set keepout_y [expr {$die_height - $keepout_below_north - $keepout_size / 2}]
set keepout [lmap value [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]] { dbu $value }]
set keepout_area [expr {$keepout_size * $keepout_size}]

set blocked 0
foreach blockage [$block getBlockages] {
    if {[box_of [$blockage getBBox]] eq $keepout} { set blocked 1 }
}
result $blocked "keep-out [lmap value $keepout { microns $value }] has a placement blockage"

set obstructed {}
foreach obstruction [$block getObstructions] {
    if {[box_of [$obstruction getBBox]] eq $keepout} { lappend obstructed [[[$obstruction getBBox] getTechLayer] getName] }
}
set missing [lmap layer $keepout_layers { expr {$layer in $obstructed ? [continue] : $layer} }]
result [expr {![llength $missing]}] "keep-out blocks routing on [join $keepout_layers { }][expr {[llength $missing] ? ", missing [join $missing { }]" : ""}]"

# Before legalisation a cell is held to its centre, since its outline may still overlap
# the blockage's edge.
set off_rows 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ([lindex [$inst getOrigin] 1] - $core_ly) % $row_height} { incr off_rows }
}
set intruders {}
foreach inst [$block getInsts] {
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    set outline [expr {$off_rows ? [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {($x1 + $x2) / 2 + 1}] [expr {($y1 + $y2) / 2 + 1}]] : [list $x1 $y1 $x2 $y2]}]
    if {[overlaps $outline $keepout]} { lappend intruders [$inst getName] }
}
result [expr {![llength $intruders]}] "no cell in the keep-out[expr {$off_rows ? " (centres, not yet legalised)" : ""}][expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

set rows [lmap row [$block getRows] { expr {[overlaps [box_of [$row getBBox]] $keepout] ? [$row getName] : [continue] } }]
result [expr {![llength $rows]}] "no row in the keep-out"

# Supply and signal wiring below TopMetal2 inside the keep-out.
set top_level [[$tech findLayer TopMetal2] getRoutingLevel]
set wiring {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                set level [[$via getTopLayer] getRoutingLevel]
            } else {
                set level [[$box getTechLayer] getRoutingLevel]
            }
            if {$level < $top_level && [overlaps [box_of $box] $keepout]} { lappend wiring [$net getName] }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] < $top_level && [overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout]} {
            lappend wiring [$net getName]
            break
        }
    }
}
set wiring [lsort -unique $wiring]
result [expr {![llength $wiring]}] "no wiring below TopMetal2 in the keep-out[expr {[llength $wiring] ? ": [lrange $wiring 0 4]" : ""}]"

# MACROS
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set counts [dict create line 0 prior 0 current 0]
foreach inst $macros {
    if {[regexp {u_(line|prior|current)_bank\d+} [$inst getName] -> kind]} { dict incr counts $kind }
}
result [expr {$counts eq {line 8 prior 4 current 4}}] "SRAMs: [dict get $counts line] line banks, [dict get $counts prior] prior, [dict get $counts current] current"

set bad {}
foreach inst $macros {
    set name [$inst getName]
    set box [box_of [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX MY R180}} { lappend bad "$name turned $orientation" }
    if {$x1 < $core_lx || $y1 < $core_ly || $x2 > $core_ux || $y2 > $core_uy} { lappend bad "$name outside the core" }
    if {($x1 - $core_lx) % $site_width || ($y1 - $core_ly) % $row_height} { lappend bad "$name off the placement grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name not fixed" }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_of [$other getBBox]]]} { lappend bad "$name overlaps [$other getName]" }
    }
}
result [expr {![llength $bad]}] "SRAMs unturned, inside the core, on the grid, fixed, apart[expr {[llength $bad] ? ": [lrange $bad 0 5]" : ""}]"

# UTILIZATION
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
set core_area [expr {[microns [expr {$core_ux - $core_lx}]] * [microns [expr {$core_uy - $core_ly}]]}]
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_area)}]
result [expr {$utilization <= $target_utilization}] [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core less keep-out %.0f um2), target %.0f%% routed" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {$core_area - $keepout_area}] [expr {100 * $target_utilization}]]

# PINS
proc pin_side {box} {
    global die
    lassign $box x1 y1 x2 y2
    lassign $die dx1 dy1 dx2 dy2
    if {$x1 == $dx1} { return west }
    if {$x2 == $dx2} { return east }
    if {$y1 == $dy1} { return south }
    if {$y2 == $dy2} { return north }
    return inside
}

set signal_top [[$tech findLayer Metal5] getRoutingLevel]
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set side [pin_side [box_of $box]]
            if {$side ne $expected} { lappend wrong "$name on $side, not $expected" }
            if {[[$box getTechLayer] getRoutingLevel] > $signal_top} { lappend wrong "$name on [[$box getTechLayer] getName]" }
        }
    }
    if {![llength [$bterm getBPins]]} { lappend wrong "$name has no pin" }
}
result [expr {![llength $wrong]}] "signal pins on their sides, on Metal5 or below[expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}]"

# Six taps a rail on TopMetal2, at the shares of the north and south edges.
set tap_faults {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { lappend tap_faults "$name has no pin"; continue }
    set taps {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set side [pin_side [box_of $box]]
            set layer [[$box getTechLayer] getName]
            if {$layer ne "TopMetal2" || $side ni {north south}} { lappend tap_faults "$name pin on $layer at $side"; continue }
            set share [expr {double([$box xMin] + [$box xMax]) / 2 / [lindex $die 2]}]
            set nearest [lindex [lsort -real -index 1 [lmap wanted $tap_shares { list $wanted [expr {abs($share - $wanted)}] }]] 0]
            if {[lindex $nearest 1] > 0.02} { lappend tap_faults [format "%s tap at %.3f of the %s edge" $name $share $side] }
            lappend taps "$side [lindex $nearest 0]"
        }
    }
    if {[llength [lsort -unique $taps]] != 6 || [llength $taps] != 6} { lappend tap_faults "$name has [llength $taps] taps" }
}
result [expr {![llength $tap_faults]}] "supply taps: six a rail on TopMetal2 at [join $tap_shares {, }] of the north and south edges[expr {[llength $tap_faults] ? ": [lrange $tap_faults 0 5]" : ""}]"

# ROUTING LAYERS
lassign $signal_layers lowest highest
set layers_ok [expr {[[$tech findLayer $highest] getRoutingLevel] <= $signal_top}]
set high_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > $signal_top} { lappend high_nets [$net getName]; break }
    }
}
result [expr {$layers_ok && ![llength $high_nets]}] "signals on Metal1 to Metal5 (flow routes $lowest to $highest)[expr {[llength $high_nets] ? ": [lrange $high_nets 0 4]" : ""}]"

# SUPPLY
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
result [expr {![llength $floating]}] "every supply pin on a supply net[expr {[llength $floating] ? ": [llength $floating] open, such as [lindex $floating 0]" : ""}]"
# Before legalisation the cells are off their rails, so only the grid itself is held.
set grid_options [expr {$off_rows ? "-floorplanning" : ""}]
foreach name {VDD VSS} {
    set connected [expr {![catch {with_output_to_variable grid_report { check_power_grid -net $name {*}$grid_options }}]}]
    result $connected "$name grid connected[expr {$off_rows ? " (cells not yet legalised)" : ", cells included"}]"
}

# SCAN CHAINS
proc is_scan_flop {inst} {
    global scan_flops
    expr {[[$inst getMaster] getName] in [dict values $scan_flops]}
}

# Loads of a net through buffers and inverters, which repair may have put in a chain,
# with the scan outputs among them.
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set outputs [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
        set inputs [lmap other [$inst getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
        if {[is_scan_flop $inst] || [llength $inputs] != 1 || [llength $outputs] != 1} {
            lappend loads $iterm
        } elseif {[[lindex $outputs 0] getNet] ne "NULL"} {
            lappend loads {*}[chain_loads [[lindex $outputs 0] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} { lappend loads $bterm }
    }
    return $loads
}

# The clock mux that a flop's clock comes from, through clock gates and buffers.
proc clock_source {inst} {
    global core_clock_muxes ring_clock_mux
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set name [$driver getName]
        foreach mux [concat $core_clock_muxes [list $ring_clock_mux]] {
            if {[regexp "^${mux}\[./\]" $name]} { return $mux }
        }
        set clock_input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} { set clock_input $iterm }
        }
        if {$clock_input eq "NULL"} { return "" }
        set net [$clock_input getNet]
    }
    return ""
}

set chain_count [expr {$scan_groups * $chains_per_group}]
set first [chain_loads [[$block findBTerm "scan_in\[0\]"] getNet]]
set stitched [expr {[llength $first] == 1 && [[lindex $first 0] getTypeName] eq "dbITerm" && [[[lindex $first 0] getMTerm] getName] eq "SCD"}]
if {!$stitched} {
    result [expr {!$require_chains}] "scan chains not stitched yet"
} else {
    set strips {}
    set strip_file [file join $stage_folder scan_strips.txt]
    if {[file exists $strip_file]} {
        set handle [open $strip_file]
        set strips [gets $handle]
        close $handle
    }
    set chain_faults {}
    set lengths {}
    set chained [dict create]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set group [expr {$chain / $chains_per_group}]
        set wanted_muxes [list [lindex $core_clock_muxes $group]]
        if {$group == $ring_group} { lappend wanted_muxes $ring_clock_mux }
        set loads [chain_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        set length 0
        set last ""
        set ended 0
        while {[llength $loads] == 1 && [[lindex $loads 0] getTypeName] eq "dbITerm"} {
            set iterm [lindex $loads 0]
            set flop [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "SCD" || [dict exists $chained [$flop getName]]} break
            dict set chained [$flop getName] $chain
            if {[clock_source $flop] ni $wanted_muxes} { lappend chain_faults "[$flop getName] of chain $chain is clocked from [clock_source $flop]" }
            incr length
            set last $flop
            set scan_loads [lmap load [chain_loads [[$flop findITerm Q] getNet]] {
                expr {[$load getTypeName] eq "dbBTerm" || [[$load getMTerm] getName] eq "SCD" ? $load : [continue]}
            }]
            set loads $scan_loads
        }
        if {[llength $loads] == 1 && [[lindex $loads 0] getTypeName] eq "dbBTerm" && [[lindex $loads 0] getName] eq "scan_out\[$chain\]"} { set ended 1 }
        if {!$ended} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\] after $length flops" }
        if {$last ne "" && [regexp {first_stage} [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
        lappend lengths $length

        if {[llength $strips] == $scan_groups + 1} {
            set west [dbu [lindex $strips $group]]
            set east [dbu [lindex $strips [expr {$group + 1}]]]
            foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]" scan_clk$group] {
                foreach pin [[$block findBTerm $port] getBPins] {
                    foreach box [$pin getBoxes] {
                        if {[$box xMin] < $west || [$box xMax] > $east} { lappend chain_faults "$port lies outside the strip of group $group" }
                    }
                }
            }
        }
    }
    set unchained 0
    set spares 0
    set loose_spares {}
    set eco_flops {}
    set eco_faults {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            if {![is_scan_flop $inst]} continue
            # A used spare flop on a chain was judged there. Off the chains its SCE must
            # stay low.
            if {[dict exists $used [$inst getName]]} {
                if {[dict exists $chained [$inst getName]]} continue
                lappend eco_flops [$inst getName]
                set net [[$inst findITerm SCE] getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
                    lappend eco_faults "[$inst getName]/SCE"
                }
                continue
            }
            incr spares
            foreach pin {CLK RESET_B D SCD SCE} {
                set net [[$inst findITerm $pin] getNet]
                set driver [expr {$net eq "NULL" ? "" : [$net getFirstOutput]}]
                if {$driver eq "" || $driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    lappend loose_spares "[$inst getName]/$pin"
                }
            }
            continue
        }
        if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} { incr unchained }
        if {[dict exists $scan_flops [[$inst getMaster] getName]]} { incr unchained }
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {![llength $chain_faults]}] "$chain_count chains from scan_in to scan_out, each in its group's clock and strip, none ending on a first stage[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 5]" : ""}]"
    result [expr {$spread <= $chain_balance}] "chain lengths [join $lengths { }], spread $spread of at most $chain_balance"
    result [expr {!$unchained}] "every flop is a scan flop in a chain[expr {$unchained ? ": $unchained are not" : ""}]"
    result [expr {![llength $loose_spares]}] "$spares spare flops off the chains, every input held by a tie cell[expr {[llength $loose_spares] ? ": not [lrange $loose_spares 0 5]" : ""}]"
    if {$used_list ne ""} {
        result [expr {![llength $eco_faults]}] "[llength $eco_flops] ECO flops off the chains, SCE held low by a tie cell[expr {[llength $eco_faults] ? ": not [lrange $eco_faults 0 5]" : ""}][expr {[llength $eco_flops] ? ": [join $eco_flops { }]" : ""}]"
    }
}
if {$used_list ne ""} {
    set strangers [lmap name [dict keys $used] { expr {[string match spare_* $name] && [$block findInst $name] ne "NULL" ? [continue] : $name} }]
    result [expr {![llength $strangers]}] "[dict size $used] used spares listed in $used_list[expr {[llength $strangers] ? ", not spare cells: [lrange $strangers 0 5]" : ""}]"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]

source [file join [file dirname [info script]] stage.tcl]
open_stage global_place

set block [ord::get_db_block]

# CLOCK ROOTS
proc clock_root {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^${name}\[./\]" [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { return [list $inst [$iterm getNet]] }
        }
    }
    error "no clock mux $name"
}

proc is_scan_flop {inst} {
    global scan_flops
    expr {[[$inst getMaster] getName] in [dict values $scan_flops]}
}

# The flops that a clock net reaches at their clock pins, also behind clock gates and
# buffers.
proc flops_behind {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
        } elseif {![[$inst getMaster] isBlock]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend flops {*}[flops_behind [$out getNet]] }
            }
        }
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net, through buffers and inverters.
proc data_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set outputs [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
        set inputs [lmap other [$inst getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![is_scan_flop $inst] && [[lindex $outputs 0] getNet] ne "NULL"} {
            lappend loads {*}[data_loads [[lindex $outputs 0] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# SINKS
# A sink is what hangs straight on a group's clock root: a flop, a clock gate with the
# flops behind it, or an SRAM with the registers that take its read data. A sink moves
# between roots whole, so that no SRAM read path passes from one clock tree to another.
set roots {}
set sinks [dict create]
set flop_sink [dict create]
for {set group 0} {$group < $scan_groups} {incr group} {
    lassign [clock_root [lindex $core_clock_muxes $group]] mux net
    lappend roots $net
    dict set muxes $group $mux
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $sinks $name]} continue
        set flops {}
        if {[is_scan_flop $inst]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set flops [list $inst]
        } elseif {![[$inst getMaster] isBlock]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend flops {*}[flops_behind [$out getNet]] }
            }
        }
        lassign [centre $inst] x y
        dict set sinks $name [dict create members [list $inst] x $x flops $flops]
        foreach flop $flops { dict set flop_sink [$flop getName] $name }
    }
}

dict for {name sink} $sinks {
    set macro [lindex [dict get $sink members] 0]
    if {![[$macro getMaster] isBlock]} continue
    foreach out [$macro getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [data_loads [$out getNet]] {
            set flop [$load getInst]
            set flop_name [$flop getName]
            if {![is_scan_flop $flop] || [[$load getMTerm] getName] ne "D" || ![dict exists $sinks $flop_name]} continue
            dict set sinks $name members [concat [dict get $sinks $name members] [list $flop]]
            dict set sinks $name flops [concat [dict get $sinks $name flops] [list $flop]]
            dict set flop_sink $flop_name $name
            dict unset sinks $flop_name
        }
    }
}
lassign [clock_root $ring_clock_mux] - ring_root
set ring_flops [flops_behind $ring_root]
set total [expr {[dict size $flop_sink] + [llength $ring_flops]}]

set unclocked {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $flop_sink [$inst getName]] && $inst ni $ring_flops} { lappend unclocked [$inst getName] }
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops take no clock from a clock mux, such as [lindex $unclocked 0]"
}

# PORT REGISTERS
set forced [dict create]
set conflicts 0
foreach {pattern group} $port_groups {
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            set flop [[sta::sta_to_db_inst [$pin instance]] getName]
            if {![dict exists $flop_sink $flop]} continue
            set sink [dict get $flop_sink $flop]
            if {[dict exists $forced $sink] && [dict get $forced $sink] != $group} {
                incr conflicts
                continue
            }
            dict set forced $sink $group
        }
    }
}
puts "port registers held to their group: [dict size $forced] sinks, $conflicts in two groups"

# RING CROSSING
# The core side of the ring crossing joins the ring's group. Its registers then capture
# on the same capture clock as the ring registers that feed them, without the tester's
# pin skew between two capture clocks, which cost a hold cell on most of their bits.
set crossing 0
dict for {name sink} $sinks {
    if {[dict exists $forced $name]} continue
    foreach flop [dict get $sink flops] {
        if {[string match ${ring_crossing}.* [$flop getName]]} {
            dict set forced $name $ring_group
            incr crossing
            break
        }
    }
}
puts "ring crossing sinks held to group $ring_group: $crossing"

# STRIPS
# Strip bounds follow the placed flops so that each group holds a quarter of them,
# counting the ring flops into their group and the port registers into theirs.
proc flop_count {name} {
    global sinks
    llength [dict get $sinks $name flops]
}

# Cuts sinks, west to east, into groups of a quarter of all flops, on top of the counts
# that the groups already have. Gives the bounds, the group of each sink and the counts.
proc cut_strips {counts entries} {
    global scan_groups total block
    set target [expr {double($total) / $scan_groups}]
    set group 0
    set strips [list [microns [[$block getCoreArea] xMin]]]
    set previous_x [lindex $strips 0]
    set groups [dict create]
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry x name
        set weight [flop_count $name]
        if {$group < $scan_groups - 1 && [lindex $counts $group] + $weight / 2.0 > $target} {
            lappend strips [expr {($previous_x + $x) / 2}]
            incr group
        }
        dict set groups $name $group
        lset counts $group [expr {[lindex $counts $group] + $weight}]
        set previous_x $x
    }
    while {[llength $strips] < $scan_groups} { lappend strips $previous_x }
    lappend strips [microns [[$block getCoreArea] xMax]]
    list $strips $groups $counts
}

set counts [lrepeat $scan_groups 0]
lset counts $ring_group [llength $ring_flops]
dict for {name group} $forced {
    lset counts $group [expr {[lindex $counts $group] + [flop_count $name]}]
}
set free {}
dict for {name sink} $sinks {
    if {![dict exists $forced $name]} { lappend free [list [dict get $sink x] $name] }
}

# Clock gates and SRAMs with their read registers come in lumps of many flops, which a
# single cut cannot balance. They keep the group of a first cut, and the single flops
# are cut again around them.
lassign [cut_strips $counts $free] strips groups
set singles {}
foreach entry $free {
    set name [lindex $entry 1]
    if {[flop_count $name] > 1} {
        set group [dict get $groups $name]
        lset counts $group [expr {[lindex $counts $group] + [flop_count $name]}]
        dict set forced $name $group
    } else {
        lappend singles $entry
    }
}
lassign [cut_strips $counts $singles] strips groups counts
dict for {name group} $groups { dict set sinks $name group $group }
dict for {name group} $forced { dict set sinks $name group $group }
puts "strips [lmap x $strips { format %.1f $x }], flops [join $counts { }]"

# CLOCK PINS
set moved 0
dict for {name sink} $sinks {
    set to [lindex $roots [dict get $sink group]]
    foreach member [dict get $sink members] {
        foreach iterm [$member getITerms] {
            set from [$iterm getNet]
            if {$from in $roots && $from ne $to} {
                $iterm disconnect
                $iterm connect $to
                incr moved
            }
        }
    }
}
puts "clock pins moved to the mux of their strip: $moved"

# CLOCK MUXES
# Each group's mux goes to the middle of its strip, on the nearest row there; the
# detailed placement legalises it.
set core_middle [expr {([microns [[$block getCoreArea] yMin]] + [microns [[$block getCoreArea] yMax]]) / 2}]
dict for {group mux} $muxes {
    set x [expr {([lindex $strips $group] + [lindex $strips [expr {$group + 1}]]) / 2}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box xMin]] > $x || [microns [$box xMax]] < $x + 10.0} continue
        set distance [expr {abs([microns [$box yMin]] - $core_middle)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [$box yMin]] }
    }
    $mux setLocation [dbu $x] [lindex $best 1]
    $mux setPlacementStatus PLACED
}

# CHAIN ORDER
proc serpentine {flops} {
    global chain_band
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set band [expr {int($y / $chain_band)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Ring flops lead their group's order, so that a chain passes between the ring and
# core domains only once.
set group_flops [lrepeat $scan_groups {}]
dict for {name sink} $sinks {
    set group [dict get $sink group]
    lset group_flops $group [concat [lindex $group_flops $group] [dict get $sink flops]]
}
for {set group 0} {$group < $scan_groups} {incr group} {
    set order [serpentine [lindex $group_flops $group]]
    if {$group == $ring_group} { set order [concat [serpentine $ring_flops] $order] }
    lset group_flops $group $order
}

# CHAINS
# Each group's order is cut into equal chains. A chain never ends on the first stage of
# a synchronizer, whose output would then reach a port.
proc output_net {inst} {
    [$inst findITerm Q] getNet
}

# Removes the tie cells and buffers that held a scan output low and now drive nothing.
proc remove_undriven_chain {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq "NULL"} return
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set chain_file [open [file join $stage_folder scan_chains.txt] w]
puts $chain_file "# chain group clock scan_in scan_out length: flops from scan_in to scan_out"
set lengths {}
for {set group 0} {$group < $scan_groups} {incr group} {
    set order [lindex $group_flops $group]
    set count [llength $order]
    for {set part 0} {$part < $chains_per_group} {incr part} {
        set chain [expr {$group * $chains_per_group + $part}]
        set first [expr {$part * $count / $chains_per_group}]
        set last [expr {($part + 1) * $count / $chains_per_group - 1}]
        set flops [lrange $order $first $last]
        for {set end [expr {[llength $flops] - 1}]} {$end > 0 && [regexp {first_stage} [[lindex $flops $end] getName]]} {incr end -1} {}
        if {$end != [llength $flops] - 1} {
            set flops [concat [lrange $flops 0 [expr {$end - 1}]] [lrange $flops [expr {$end + 1}] end] [list [lindex $flops $end]]]
        }

        set previous [port_net "scan_in\[$chain\]"]
        foreach flop $flops {
            set scan_input [$flop findITerm SCD]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [output_net $flop]
        }
        set scan_output [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_output getNet]
        $scan_output disconnect
        $scan_output connect $previous
        remove_undriven_chain $tied

        lappend lengths [llength $flops]
        puts $chain_file "$chain $group scan_clk$group scan_in\[$chain\] scan_out\[$chain\] [llength $flops]: [join [lmap flop $flops { string map {\\ {}} [$flop getName] }] { }]"
    }
}
close $chain_file
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "chains [join $lengths { }], spread $spread"
if {$spread > $chain_balance} {
    error "scan chains differ by $spread flops, over $chain_balance"
}

# SCAN PINS
place_block_pins $strips
set strip_file [open [file join $stage_folder scan_strips.txt] w]
puts $strip_file [join [lmap x $strips { format %.2f $x }] { }]
close $strip_file

estimate_parasitics -placement
report_stage scan_stitch
save_stage scan_stitch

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
            if {![is_scan_flop $flop] || [[$load getMTerm] getName] ne "D" || ![dict exists $flop_sink $flop_name]} continue
            set owner [dict get $flop_sink $flop_name]
            if {$owner eq $name} continue
            # The read register may sit behind a clock gate, whose whole sink joins the SRAM.
            dict set sinks $name members [concat [dict get $sinks $name members] [dict get $sinks $owner members]]
            dict set sinks $name flops [concat [dict get $sinks $name flops] [dict get $sinks $owner flops]]
            foreach moved [dict get $sinks $owner flops] { dict set flop_sink [$moved getName] $name }
            dict unset sinks $owner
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
# A port under case analysis in the flow's constraints, such as mbist_en, has no timed
# fanout, so its registers are taken from the netlist, through buffers and inverters.
set forced [dict create]
set conflicts 0
foreach {pattern group} $port_groups {
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        set flops [lmap pin $pins { [sta::sta_to_db_inst [$pin instance]] getName }]
        if {![llength $flops] && [get_property $port direction] eq "input"} {
            set net [$block findNet [get_property $port name]]
            set flops [lmap load [data_loads $net] { expr {[is_scan_flop [$load getInst]] ? [[$load getInst] getName] : [continue]} }]
        }
        foreach flop $flops {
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
# The core side of the ring crossing joins the ring's group, so that its registers hang
# on the same tree as the ring registers that feed them and the paths between the two
# sides see no skew between group trees.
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
# Groups are cut west to east so that each holds a quarter of the flops, counting the
# ring flops into their group and the port registers into theirs. Clock gates and SRAMs
# with their read registers come in lumps of up to a few hundred flops, so the first
# cut can miss a quarter by half a lump. Sinks next to a boundary then move across it,
# the smallest that mends the difference first, until every group lies within the
# balance of the quarter.
proc flop_count {name} {
    global sinks
    llength [dict get $sinks $name flops]
}

set target [expr {double($total) / $scan_groups}]
set counts [lrepeat $scan_groups 0]
lset counts $ring_group [llength $ring_flops]
dict for {name group} $forced {
    lset counts $group [expr {[lindex $counts $group] + [flop_count $name]}]
}
set free {}
dict for {name sink} $sinks {
    if {![dict exists $forced $name]} { lappend free [list [dict get $sink x] $name] }
}
set free [lsort -real -index 0 $free]

# The cut takes the three boundaries in the x order of the free sinks that leave the
# largest group furthest from a quarter the least, searched within a few hundred flops
# of each quarter.
set weights [lmap entry $free { flop_count [lindex $entry 1] }]
set prefix [list 0]
foreach weight $weights { lappend prefix [expr {[lindex $prefix end] + $weight}] }
set count_free [llength $free]
proc candidates {low high} {
    global prefix count_free
    set found {}
    for {set index 0} {$index <= $count_free} {incr index} {
        set value [lindex $prefix $index]
        if {$value >= $low && $value <= $high} { lappend found $index }
    }
    return $found
}
set window 300
set best {}
lassign $counts forced0 forced1 forced2 forced3
foreach first [candidates [expr {$target - $forced0 - $window}] [expr {$target - $forced0 + $window}]] {
    set before_first [lindex $prefix $first]
    set group0 [expr {$forced0 + $before_first}]
    foreach second [candidates [expr {$before_first + $target - $forced1 - $window}] [expr {$before_first + $target - $forced1 + $window}]] {
        if {$second < $first} continue
        set before_second [lindex $prefix $second]
        set group1 [expr {$forced1 + $before_second - $before_first}]
        foreach third [candidates [expr {$before_second + $target - $forced2 - $window}] [expr {$before_second + $target - $forced2 + $window}]] {
            if {$third < $second} continue
            set before_third [lindex $prefix $third]
            set group2 [expr {$forced2 + $before_third - $before_second}]
            set group3 [expr {$forced3 + [lindex $prefix end] - $before_third}]
            set miss [tcl::mathfunc::max {*}[lmap value [list $group0 $group1 $group2 $group3] { expr {abs($value - $target)} }]]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $first $second $third] }
        }
    }
}
if {$best eq ""} { error "no cut of the free sinks comes within $window flops of each quarter" }
lassign $best - first second third
set groups [dict create]
for {set index 0} {$index < $count_free} {incr index} {
    set group [expr {$index < $first ? 0 : ($index < $second ? 1 : ($index < $third ? 2 : 3))}]
    dict set groups [lindex $free $index 1] $group
}
set counts [lrepeat $scan_groups 0]
lset counts $ring_group [llength $ring_flops]
dict for {name group} $forced {
    lset counts $group [expr {[lindex $counts $group] + [flop_count $name]}]
}
dict for {name group} $groups {
    lset counts $group [expr {[lindex $counts $group] + [flop_count $name]}]
}

# The rest is moved from the fullest to the emptiest group, boundary by boundary along
# the way. Each step moves the sinks of its group nearest to the next group whose flops
# fit what is still to move, so the groups stay side by side in x.
proc group_sinks {group toward} {
    global free groups
    set side [lmap item $free {
        lassign $item x name
        expr {[dict get $groups $name] == $group ? [list $x $name] : [continue]}
    }]
    lsort -real -index 0 [expr {$toward < $group ? "-increasing" : "-decreasing"}] $side
}

proc fitting_sinks {group toward amount} {
    set chosen {}
    set moved 0
    foreach item [lrange [group_sinks $group $toward] 0 600] {
        set weight [flop_count [lindex $item 1]]
        if {$weight < 1 || $moved + $weight > $amount} continue
        lappend chosen [lindex $item 1]
        incr moved $weight
        if {$moved == $amount} break
    }
    list $moved $chosen
}

set group_tolerance [expr {$chains_per_group * ($chain_balance / 2)}]
for {set round 0} {$round < 200} {incr round} {
    set fullest [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]
    set emptiest [lsearch -exact $counts [tcl::mathfunc::min {*}$counts]]
    set gap [expr {[lindex $counts $fullest] - [lindex $counts $emptiest]}]
    if {$gap <= $group_tolerance} break
    set step [expr {$emptiest > $fullest ? 1 : -1}]
    # The step into the emptiest group decides the amount, and the steps before it
    # pass the same number of flops on.
    set amount [expr {$gap / 2}]
    set moves {}
    for {set group [expr {$emptiest - $step}]} {$group != $fullest - $step} {incr group [expr {-$step}]} {
        lassign [fitting_sinks $group [expr {$group + $step}] $amount] moved chosen
        if {!$moved} break
        set amount $moved
        lappend moves [list $group [expr {$group + $step}] $chosen]
    }
    if {[llength $moves] != abs($emptiest - $fullest)} {
        puts "no sinks fit the path from group $fullest to group $emptiest, flops [join $counts { }]"
        break
    }
    # Earlier steps may have moved more than the last one allows: take them again with
    # the final amount, from the fullest group outwards.
    set before $groups
    set passed 1
    foreach move [lreverse $moves] {
        lassign $move from to
        lassign [fitting_sinks $from $to $amount] moved chosen
        if {$moved != $amount} { set passed 0; break }
        foreach name $chosen { dict set groups $name $to }
    }
    if {!$passed} {
        set groups $before
        puts "no sinks pass $amount flops from group $fullest to group $emptiest, flops [join $counts { }]"
        break
    }
    lset counts $fullest [expr {[lindex $counts $fullest] - $amount}]
    lset counts $emptiest [expr {[lindex $counts $emptiest] + $amount}]
}

# Strip bounds lie halfway between the mean places of neighbouring groups' free sinks
# and serve the scan pins.
set strips [list [microns [[$block getCoreArea] xMin]]]
set means {}
for {set group 0} {$group < $scan_groups} {incr group} {
    set xs [lmap entry $free { expr {[dict get $groups [lindex $entry 1]] == $group ? [lindex $entry 0] : [continue]} }]
    lappend means [expr {[llength $xs] ? [tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs] : 0.0}]
}
for {set group 1} {$group < $scan_groups} {incr group} {
    lappend strips [expr {([lindex $means [expr {$group - 1}]] + [lindex $means $group]) / 2}]
}
lappend strips [microns [[$block getCoreArea] xMax]]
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

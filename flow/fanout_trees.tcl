# FANOUT TREES
# The timing-driven global placement buffers every net of more than 8 loads as it
# goes, on placement that is still moving: scan_en came out 15 levels deep with 1,160
# buffers and inverters, where the fanout limit needs 858. Its buffers are taken out
# here, and each net of more than 8 loads gets a tree of buffers clustered by the
# locations of its loads, with the fewest buffers that the fanout limit allows. The
# repairs that follow then mend only slew, capacitance and setup.

proc pin_position {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_position {net} {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [pin_position $iterm] }
    }
    error "net [$net getName] has no driver"
}

proc is_placement_buffer {inst} {
    expr {[string match rebuffer* [$inst getName]] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]}
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

# Loads of a tree under a root net with the polarity that each sees, through the
# placement's buffers and inverters, and the cells and nets of the tree.
proc tree_loads {root} {
    set loads {}
    set cells {}
    set nets {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_placement_buffer $inst]} {
                lappend cells $inst
                set inverts [string match sg13g2_inv_* [[$inst getMaster] getName]]
                set next [[buffer_output $inst] getNet]
                lappend nets $next
                lappend pending [list $next [expr {$parity ^ $inverts}]]
            } else {
                lappend loads [list $iterm $parity]
            }
        }
    }
    list $loads $cells $nets
}

# An output port behind the placement's buffers would lose its driver with their
# nets, so such trees stay as placement built them.
proc feeds_port {nets} {
    foreach net $nets {
        if {[llength [$net getBTerms]]} { return 1 }
    }
    return 0
}

# Splits points {x y item} into groups of at most 8, halving along the longer side.
proc cluster_points {points groups} {
    if {$groups == 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first_groups [expr {$groups / 2}]
    set count [llength $points]
    set first [expr {int(round(double($count) * $first_groups / $groups))}]
    set first [expr {min($first, 8 * $first_groups)}]
    set first [expr {max($first, $count - 8 * ($groups - $first_groups))}]
    concat [cluster_points [lrange $sorted 0 [expr {$first - 1}]] $first_groups] \
           [cluster_points [lrange $sorted $first end] [expr {$groups - $first_groups}]]
}

proc centre {points} {
    set count [llength $points]
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Builds the tree level by level. A level clusters the points far from the driver
# into full groups of 8 and passes the rest up, so that the driver and every buffer
# serve up to 8 loads.
set fanout_tree_count 0
proc build_fanout_tree {net loads masters} {
    global fanout_tree_count fanout_tree_root
    set block [ord::get_db_block]
    lassign [driver_position $net] driver_x driver_y
    set points [lmap iterm $loads { concat [pin_position $iterm] [list [list pin $iterm]] }]
    set level 0
    while {[llength $points] > 8} {
        set count [llength $points]
        set groups [expr {min(($count + 7) / 8, ($count - 8 + 6) / 7)}]
        set far [lsort -integer -decreasing -index 3 [lmap point $points {
            lassign $point x y
            list $x $y [lindex $point 2] [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        }]]
        set clustered [lrange $far 0 [expr {min($count, 8 * $groups) - 1}]]
        set passed [lrange $far [llength $clustered] end]
        set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        set points [lmap point $passed { lrange $point 0 2 }]
        foreach group [cluster_points [lmap point $clustered { lrange $point 0 2 }] $groups] {
            set name fanout_tree_$fanout_tree_count
            incr fanout_tree_count
            set buffer [odb::dbInst_create $block $master $name]
            set output_net [odb::dbNet_create $block ${name}_net]
            [buffer_output $buffer] connect $output_net
            foreach point $group {
                lassign [lindex $point 2] kind item
                if {$kind eq "pin"} {
                    $item disconnect
                    $item connect $output_net
                } else {
                    [buffer_input $item] connect $output_net
                }
            }
            lassign [centre $group] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend points [list $x $y [list buffer $buffer]]
        }
        incr level
    }

    # A tree of more than one level spans the core, so its driver meets one strong
    # buffer beside it rather than the wires of the last level.
    if {$level > 1} {
        set name fanout_tree_$fanout_tree_count
        incr fanout_tree_count
        set root [odb::dbInst_create $block [[ord::get_db] findMaster $fanout_tree_root] $name]
        set root_net [odb::dbNet_create $block ${name}_net]
        [buffer_output $root] connect $root_net
        $root setLocation $driver_x $driver_y
        $root setPlacementStatus PLACED
        [buffer_input $root] connect $net
        set net $root_net
    }
    foreach point $points {
        lassign [lindex $point 2] kind item
        if {$kind eq "pin"} {
            $item disconnect
            $item connect $net
        } else {
            [buffer_input $item] connect $net
        }
    }
}

# Leaves drive 8 neighbouring loads; the levels above span more of the core.
set fanout_tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set control_tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout_tree_root sg13g2_buf_16

proc connect_loads {net loads masters} {
    if {[llength $loads] > 8} {
        build_fanout_tree $net $loads $masters
    } else {
        foreach iterm $loads { $iterm connect $net }
    }
}

set control_roots {}
proc rebuild_fanout_trees {} {
    set block [ord::get_db_block]
    set roots {}
    foreach inst [$block getInsts] {
        if {![is_placement_buffer $inst]} continue
        set net [[buffer_input $inst] getNet]
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
        if {$driver ne "" && [is_placement_buffer $driver]} continue
        dict set roots [$net getName] $net
    }
    set removed 0
    set kept 0
    set before $::fanout_tree_count
    dict for {name net} $roots {
        lassign [tree_loads $net] loads cells nets
        if {[feeds_port $nets]} {
            incr kept
            continue
        }
        foreach load $loads { [lindex $load 0] disconnect }
        foreach cell $cells { odb::dbInst_destroy $cell }
        foreach inner $nets { odb::dbNet_destroy $inner }
        incr removed [llength $cells]
        set controls [llength [lmap load $loads { expr {[[[lindex $load 0] getMTerm] getName] eq "SCE" ? 1 : [continue]} }]]
        set masters $::fanout_tree_masters
        if {$controls >= 0.9 * [llength $loads]} {
            lappend ::control_roots $name
            set masters $::control_tree_masters
        }
        set direct [lmap load $loads { expr {[lindex $load 1] ? [continue] : [lindex $load 0]} }]
        set inverted [lmap load $loads { expr {[lindex $load 1] ? [lindex $load 0] : [continue]} }]

        # Loads that the placement remapped to the root's complement keep one inverter.
        if {[llength $inverted]} {
            set name fanout_tree_$::fanout_tree_count
            incr ::fanout_tree_count
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] $name]
            set inverted_net [odb::dbNet_create $block ${name}_net]
            [buffer_output $inverter] connect $inverted_net
            lassign [centre [lmap iterm $inverted { pin_position $iterm }]] x y
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
            connect_loads $inverted_net $inverted $masters
            lappend direct [buffer_input $inverter]
        }
        connect_loads $net $direct $masters
    }
    puts "fanout trees: $removed placement buffers removed from [dict size $roots] nets, [expr {$::fanout_tree_count - $before}] buffers and inverters built, $kept trees to output ports kept"
}

# scan_en is timed with cycles to spare, yet setup repair rebuilt its tree as chains
# of inverters, so its nets are held from every repair. The reset trees stay free: held,
# one kept leaves of 0.28 pF, and hold repair padded its root by 1.3 ns, which missed
# recovery.
proc hold_control_trees {} {
    set held {}
    foreach root $::control_roots {
        set pending [list [[ord::get_db_block] findNet $root]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            # Port nets stay free for the port buffers of the tree stage.
            if {![llength [$net getBTerms]]} { lappend held [$net getName] }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
                set output [buffer_output $inst]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    set_dont_touch [get_nets $held]
    set ::held_control_nets $held
    puts "control trees: [llength $held] nets of [llength $::control_roots] roots held"
}

# Setup repair may size a buffer of a held tree down to unload the one above it, and
# repair_design then leaves the held net over its limits (sg13g2_buf_1 with 0.38 pF of
# scan_en on r37). Each such buffer gets back the smallest size of the trees.
proc size_control_trees {} {
    set smallest [dict create sg13g2_buf_1 [lindex $::control_tree_masters 0] sg13g2_inv_1 sg13g2_inv_2]
    set restored 0
    foreach name $::held_control_nets {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $smallest $master]} continue
            $inst swapMaster [[ord::get_db] findMaster [dict get $smallest $master]]
            incr restored
        }
    }
    puts "control trees: $restored buffers and inverters sized back up"
}

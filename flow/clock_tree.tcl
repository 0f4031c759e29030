source [file join [file dirname [info script]] stage.tcl]
open_stage detail_place

routing_estimate
estimate_parasitics -placement

# CLOCK TREES
# Each group's tree starts at its clock mux, and the core_clk trunk to the four muxes is
# balanced against the trees behind them. The SRAM clock pins stay on the register
# trees, where the tree builder leaves them.
# Trees of buffers alone: with inverters, each branch behind a clock gate took an even
# number of levels, and 95 branches held 1,186 cells where buffers alone need 1,045.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_inverters

# SRAM CLOCKS
# The SRAM read takes about 5.4 ns from the clock pin at the slow corner, so the macros
# read their clock early (doc/speed_grade.rst). Each pair of macros across a channel
# gets a tap buffer of its own, and every clock pin of the pair moves onto it. A feed
# buffer beside the root of the group's tree drives the tap's long wire, which sets the
# lead: taps on the root net itself clocked the map banks up to 1.24 ns early, and the
# input side of u_prior_bank3 kept +0.056 ns after routing. The tree's branches that fed
# the macros alone go.
set block [ord::get_db_block]
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return ""
}
proc net_sinks {net} {
    lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }
}
proc root_net {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} { return $net }
        set input [lindex [lmap pin [[$driver getInst] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
        set upper [$input getNet]
        set upper_driver [net_driver $upper]
        if {$upper_driver eq "" || ![string match clkbuf* [[$upper_driver getInst] getName]]} { return $net }
        set net $upper
    }
}

set taps {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    set root [root_net [[lindex $pins 0] getNet]]
    lassign [[lindex $pins 0] getAvgXY] -> x y
    set placed 0
    for {set index 0} {$index < [llength $taps]} {incr index} {
        lassign [lindex $taps $index] tap_root tap_x tap_y tap_pins
        if {$tap_root ne $root || [llength $tap_pins] + [llength $pins] > $cts_cluster_size} continue
        if {abs($tap_x - $x) + abs($tap_y - $y) > [ord::microns_to_dbu $sram_clock_tap_span]} continue
        lset taps $index 3 [concat $tap_pins $pins]
        set placed 1
        break
    }
    if {!$placed} { lappend taps [list $root $x $y $pins] }
}

set tap_master [[ord::get_db] findMaster $sram_clock_driver]
set feed_master [[ord::get_db] findMaster $sram_clock_feed]
set index 0
set removed 0
foreach tap $taps {
    lassign $tap root x y pins
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] -> pin_x pin_y
        incr sum_x $pin_x
        incr sum_y $pin_y
    }
    set root_driver [[net_driver $root] getInst]
    lassign [$root_driver getLocation] root_x root_y
    set feed [odb::dbInst_create $block $feed_master clkbuf_sram_feed_$index]
    $feed setLocation $root_x $root_y
    $feed setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block clk_sram_feed_$index]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $root
    [$feed findITerm X] connect $feed_net
    set buffer [odb::dbInst_create $block $tap_master clkbuf_sram_tap_$index]
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_sram_tap_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        set old [$pin getNet]
        $pin disconnect
        $pin connect $net
        # A branch left without sinks goes, up to the first net that still has some.
        while {![llength [net_sinks $old]]} {
            set driver [net_driver $old]
            if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} break
            set upper [[lindex [lmap item [[$driver getInst] getITerms] { expr {[$item isInputSignal] ? $item : [continue]} }] 0] getNet]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
            incr removed
            set old $upper
        }
    }
    incr index
}
foreach root [lsort -unique [lmap tap $taps { lindex $tap 0 }]] {
    if {[llength [net_sinks $root]] > $cts_cluster_size} { error "[$root getName] takes [llength [net_sinks $root]] clock sinks with the SRAM taps" }
}
puts "SRAM clock taps: [llength $taps] on [llength [lsort -unique [lmap tap $taps { lindex $tap 0 }]]] roots, $removed tree buffers removed"

# PORT BUDGETS
# Port delays refer to the mean arrival at the registers, which the tree has just set.
read_timing_modes
estimate_parasitics -placement

# CAPTURE BALANCE
# Buffers on the scan_clk0 leg of a group delay its capture clock alone, and the flow
# adds them where the group means of the capture scenes lie apart (settings.tcl). Hold
# repair follows, so that no hold buffer pads a path for a skew that the legs remove.
balance_capture tree 1 slow
estimate_parasitics -placement

# PORT BUFFERS
# Each signal port meets exactly one buffer, which later repairs keep. The repairs of
# the placed design took a few apart, so those ports get one again.
set block [ord::get_db_block]
set clock_ports [lsort -unique [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set port_buffers {}
set added 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set master [[[lindex $iterms 0] getInst] getMaster]
    set single [expr {[llength $iterms] == 1 && [string match sg13g2_buf_* [$master getName]]}]
    if {!$single} {
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
        } else {
            insert_buffer -load_pins [get_ports $name] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
        }
        incr added
    }
    lappend port_buffers [[[lindex [[$bterm getNet] getITerms] 0] getInst] getName]
}

# DELAYED INPUTS
# A port's hold check counts from the mean clock arrival with the early derate on the
# reference register and the late one on the port register, so an input that goes
# straight to registers misses it at the fast corner (r36: census by up to 0.06 ns),
# and the hold repair pads every port path under about 0.13 ns there. Such an input
# gets a delay cell as its port buffer instead of one to five hold buffers.
set delay_master [[ord::get_db] findMaster $input_delay_cell]
set delayed 0
foreach port [get_ports $delayed_inputs] {
    set iterms [[[$block findBTerm [get_full_name $port]] getNet] getITerms]
    if {[llength $iterms] != 1} { error "[get_full_name $port] meets [llength $iterms] cells, not its port buffer alone" }
    [[lindex $iterms 0] getInst] swapMaster $delay_master
    incr delayed
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers], $added of them added, $delayed made $input_delay_cell"

# REPAIR
repair_design
# Global routes read setup worse than placement does, so the tree stage keeps a margin,
# and hold buffers may not spend it.
repair_timing -setup -setup_margin $tree_setup_margin

detailed_placement
check_placement

# HOLD BUFFERS
estimate_parasitics -placement
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
puts [format "hold buffers %.0f um2, %.1f%% of %.0f um2 of cells, limit %.0f%%" \
    $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area [expr {100 * $hold_buffer_limit}]]

report_clock_skew
report_clock_latency
report_stage clock_tree
report_worst_slack -min
save_stage clock_tree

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
# The SRAMs hold their inputs 0.29 to 0.41 ns past the clock at the fast corner, longer
# than a register path to them takes, so the repair padded every such path. Each SRAM
# clock pin moves up its tree instead, by as many levels as the nets above have room
# under the fanout limit, and reads its clock that much earlier.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        for {set level 0} {$level < $sram_clock_levels} {incr level} {
            set net [$iterm getNet]
            set buffer ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} { set buffer [$pin getInst] }
            }
            if {$buffer eq "" || ![string match clkbuf* [$buffer getName]]} break
            set upper [[lindex [lmap pin [$buffer getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]
            set sinks [llength [lmap pin [$upper getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]]
            if {$sinks >= $cts_cluster_size} break
            $iterm disconnect
            $iterm connect $upper
            if {![llength [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]]} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
            incr moved
        }
    }
}
puts "SRAM clock pins: $moved levels up"

# PORT BUDGETS
# Port delays refer to the mean arrival at the registers, which the tree has just set.
read_timing_modes
estimate_parasitics -placement

# CAPTURE BALANCE
# Every group captures on scan_clk0 through its own branch, which the tree builder
# balances only within its skew bound over all 6,000 sinks, so the group means came
# 0.17 ns apart at the slow corner. Buffers on the scan_clk0 leg of the early groups
# bring each mean within the tolerance of the latest one.
proc group_sinks {net clock_pins} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[dict exists $clock_pins $iterm]} {
                lappend sinks [dict get $clock_pins $iterm]
            } else {
                set outputs [lmap pin [[$iterm getInst] getITerms] { expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]} }]
                if {[llength $outputs] == 1} { lappend nets {*}$outputs }
            }
        }
    }
    return $sinks
}

# The timer gives a register the latest arrival over all clocks of the session, which
# for a group is its own scan clock or core_clk through the other input of the mux
# whose scan_clk0 leg is balanced here. A group's capture mean is that mean less the
# arrival at the other input and plus the arrival at the scan_clk0 leg.
proc pin_arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

proc capture_means {} {
    global scan_groups capture_groups capture_legs other_legs
    set block [ord::get_db_block]
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] { dict set clock_pins [sta::sta_to_db_pin $pin] $pin }
    set means {}
    for {set group 0} {$group < $scan_groups} {incr group} {
        set arrivals {}
        foreach wrapper [dict get $capture_groups $group] {
            set output [[$block findInst $wrapper] findITerm X]
            foreach pin [group_sinks [$output getNet] $clock_pins] { lappend arrivals [get_property $pin arrival_max_rise] }
        }
        set leg [pin_arrival [dict get $capture_legs $group]]
        set other [pin_arrival [dict get $other_legs $group]]
        lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - max($leg, $other) + $leg}]
    }
    return $means
}

set_mode capture
set block [ord::get_db_block]
set balance_buffers 0
for {set round 0} {$round < $capture_balance_rounds} {incr round} {
    set means [capture_means]
    set latest [tcl::mathfunc::max {*}$means]
    puts "capture group means, round $round: [lmap mean $means { format %.3f $mean }] ns"
    set added 0
    for {set group 0} {$group < $scan_groups} {incr group} {
        if {$latest - [lindex $means $group] <= $capture_balance_tolerance} continue
        insert_buffer -load_pins [get_pins [dict get $capture_legs $group]] -buffer_cell $capture_balance_buffer \
            -buffer_name clkbuf_capture_${group}_$round -net_name capture_leg_${group}_$round
        incr added
    }
    if {!$added} break
    incr balance_buffers $added
    estimate_parasitics -placement
}
puts "capture balance: $balance_buffers buffers"
set_mode flow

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
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers], $added of them added"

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

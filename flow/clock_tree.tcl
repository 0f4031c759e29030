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
set sram_clock_nets [dict create]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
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
            dict set sram_clock_nets [$upper getName] $upper
            if {![llength [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]]} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
            incr moved
        }
    }
}
puts "SRAM clock pins: $moved levels up"

# The tree sized each buffer for its own sinks. A net that takes SRAM clock pins from
# below can span a column of macros (1.2 mm and seven pins on r37, 0.93 ns of slew at
# the slow corner), so its driver is made the root's size.
set upsized 0
dict for {name net} $sram_clock_nets {
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        if {[[$driver getMaster] getName] ne $sram_clock_driver} {
            $driver swapMaster [[ord::get_db] findMaster $sram_clock_driver]
            incr upsized
        }
    }
}
puts "SRAM clock nets: [dict size $sram_clock_nets], $upsized drivers made $sram_clock_driver"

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

source [file join [file dirname [info script]] .. flow stage.tcl]

set database $::env(METRICS_DEF)
set part $::env(METRICS_PART)
set shift_skew_limit 0.6
set select_arrival_limit 5.0            ;# from scan_en to the scan clock mux selects, slow corner
set group_spread_limits {slow 0.15 fast 0.10}   ;# of the group means in capture
set scan_clock_muxes {u_scan_clock_mux1 u_scan_clock_mux2 u_scan_clock_mux3}
set sram_clock_leads {slow {0.0 1.0} fast {0.0 0.6}}   ;# ns before the read registers, doc/speed_grade.rst
set hold_cell_pattern {^hold\d+$}       ;# names that the layout tool's hold repair gives
set delay_masters sg13g2_dlygate*
set buffer_masters sg13g2_buf_*

set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
if {$part ne "area"} {
    lassign $part mode corner
    if {$mode ni {func shift capture} || ![dict exists $corner_libs $corner]} { error "METRICS_PART is area or MODE CORNER, not $part" }
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
}
read_def $database
set block [ord::get_db_block]

set failures 0
proc result {ok text} {
    if {!$ok} { incr ::failures }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

if {$part eq "area"} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
    puts "info [file tail $database]: [expr {$routed ? "routed, clock timing on extracted wires" : "not routed, clock timing on placement estimates"}]"

    # UTILIZATION
    # Standard cells without fill and taps, and the SRAMs, over the core less the keep-out.
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [master_area $master]}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            set cell_area [expr {$cell_area + [master_area $master]}]
        }
    }
    set core [$block getCoreArea]
    set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_size * $keepout_size}]
    set utilization [expr {($cell_area + $macro_area) / $free_area}]
    result [expr {$utilization <= $target_utilization}] [format "utilization %.1f%%, target %.0f%%: cells %.0f um2, SRAMs %.0f um2, core less keep-out %.0f um2" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}] $cell_area $macro_area $free_area]

    # HOLD BUFFERS
    # Hold cells are those named by hold repair and every delay cell. A buffer joins them
    # when a hold cell drives it or when it drives hold cells alone, as in a chain of them.
    set hold_cells [dict create]
    set buffers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match $delay_masters $master] || [regexp $hold_cell_pattern $name]} {
            dict set hold_cells $name $inst
        } elseif {[string match $buffer_masters $master]} {
            lappend buffers $inst
        }
    }
    set named [dict size $hold_cells]

    proc pin_net {inst output} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return [$iterm getNet] }
        }
        return NULL
    }
    proc net_loads {net} {
        if {$net eq "NULL"} { return {} }
        lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }
    }
    proc net_driver {net} {
        if {$net eq "NULL"} { return NULL }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getInst] }
        }
        return NULL
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst $buffers {
            if {[dict exists $hold_cells [$inst getName]]} continue
            set driver [net_driver [pin_net $inst 0]]
            set loads [net_loads [pin_net $inst 1]]
            set fed [expr {$driver ne "NULL" && [dict exists $hold_cells [$driver getName]]}]
            set feeding [expr {[llength $loads] > 0}]
            foreach load $loads {
                if {![dict exists $hold_cells [$load getName]]} { set feeding 0 }
            }
            if {$fed || $feeding} {
                dict set hold_cells [$inst getName] $inst
                set grown 1
            }
        }
    }
    set hold_area 0.0
    dict for {name inst} $hold_cells { set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}] }
    set share [expr {$hold_area / $cell_area}]
    result [expr {$share <= $hold_buffer_limit}] [format "hold buffers %.2f%% of cell area, limit %.0f%%: %d cells of %.0f um2 (%d named or delay cells, %d buffers in their chains)" \
        [expr {100 * $share}] [expr {100 * $hold_buffer_limit}] [dict size $hold_cells] $hold_area $named [expr {[dict size $hold_cells] - $named}]]
    exit [expr {$failures > 0}]
}

# CLOCK TIMING
set ::clock_tree_built 1
read_sdc [file join constraints $mode.sdc]
set_propagated_clock [all_clocks]

# PARASITICS
# Extraction takes the technology LEF's via resistances, as sign-off does, and not the
# ones that the wire estimates of set_layer_rc leave in the database.
set tech [ord::get_db_tech]
set kit_ohms {}
foreach layer [$tech getLayers] { dict set kit_ohms [$layer getName] [$layer getResistance] }
source $wire_rc
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    dict for {name ohms} $kit_ohms { [$tech findLayer $name] setResistance $ohms }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $extraction_rules
    # The extraction reaches the timer only through a parasitics file. Its capacitance
    # is scaled for the corner as sign-off scales it.
    set spef [file rootname $database]_metrics_$corner.spef
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    set handle [open $spef w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT [dict get $corner_capacitance $corner] PF"]
    close $handle
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# GROUPS
# A group's sinks are the register and SRAM clock pins behind its clock mux, through
# buffers, inverters and clock gates. The ring mux feeds its own registers, which shift
# and capture with the ring group.
proc mux_output {wrapper} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match "$wrapper.*" [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
        }
    }
    error "no clock mux $wrapper in the database"
}

proc tree_sinks {net register_pins} {
    set sinks {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[dict exists $register_pins $iterm]} {
                lappend sinks [dict get $register_pins $iterm]
                continue
            }
            set outputs [lmap output [[$iterm getInst] getITerms] {
                expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? [$output getNet] : [continue]}
            }]
            if {[llength $outputs] == 1} { lappend nets {*}$outputs }
        }
    }
    return $sinks
}

set register_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_pins [sta::sta_to_db_pin $pin] $pin }

set trees {}
for {set group 0} {$group < $scan_groups} {incr group} {
    lappend trees $group [tree_sinks [mux_output [lindex $core_clock_muxes $group]] $register_pins]
}
lappend trees ring [tree_sinks [mux_output $ring_clock_mux] $register_pins]

set groups [dict create]
dict for {tree sinks} $trees {
    set group [expr {$tree eq "ring" && $mode ne "func" ? $ring_group : $tree}]
    dict lappend groups $group {*}$sinks
}

# LATENCY
# The insertion delay of a sink is its late rising clock arrival less the clock's edge,
# or its early one.
proc insertion {pin {side max}} {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} { return {} }
    set clock [lindex $clocks 0]
    set scale [expr {[get_property $clock period] / [$clock period]}]
    set edge [expr {[lindex [$clock waveform] 0] * $scale}]
    list [get_name $clock] [expr {[get_property $pin arrival_${side}_rise] - $edge}]
}

set clocked 0
set means {}
dict for {group sinks} $groups {
    set latencies {}
    set names {}
    set flop_latencies {}
    set sram_latencies {}
    foreach pin $sinks {
        set found [insertion $pin]
        if {![llength $found]} continue
        lassign $found clock latency
        lappend latencies $latency
        lappend names $clock
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend sram_latencies $latency
        } else {
            lappend flop_latencies $latency
        }
    }
    incr clocked [llength $latencies]
    set label [expr {$group eq "ring" ? "ring tree" : "group $group"}]
    if {![llength $latencies]} {
        result 0 "$mode $corner $label: no clocked sink among [llength $sinks]"
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend means $mean
    set text [format "%s %s %s (%s, %d sinks): skew %.3f ns, insertion %.3f to %.3f ns, mean %.3f ns" \
        $mode $corner $label [join [lsort -unique $names] /] [llength $latencies] [expr {$high - $low}] $low $high $mean]
    puts "info $text"
    # Shift skew is judged between the group's flops, which the chains join. No shift
    # path reaches an SRAM clock pin, and the flow clocks those pins early on purpose
    # (up to four levels up the tree, for their hold times), so they are shown apart.
    if {$mode eq "shift"} {
        if {![llength $flop_latencies]} {
            result 0 "shift $corner $label: no clocked flop"
        } else {
            set flop_low [tcl::mathfunc::min {*}$flop_latencies]
            set flop_high [tcl::mathfunc::max {*}$flop_latencies]
            result [expr {$flop_high - $flop_low <= $shift_skew_limit}] [format "shift %s %s flops (%d): skew %.3f ns, insertion %.3f to %.3f ns, limit %.1f ns" \
                $corner $label [llength $flop_latencies] [expr {$flop_high - $flop_low}] $flop_low $flop_high $shift_skew_limit]
        }
        if {[llength $sram_latencies]} {
            puts [format "info shift %s %s SRAM clock pins (%d): insertion %.3f to %.3f ns" $corner $label [llength $sram_latencies] \
                [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
        }
    }
}

# CAPTURE CLOCK
# Every group captures on scan_clk0, and the tree builder balances its four branches.
# The timer gives no figure per group, so the spread of the group means is judged here.
if {$mode eq "capture"} {
    set limit [dict get $group_spread_limits $corner]
    set spread [expr {[llength $means] ? [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] : "inf"}]
    result [expr {[llength $means] == $scan_groups && $spread <= $limit}] [format "capture %s between groups: mean insertion spread %.3f ns over %d groups, limit %.2f ns" \
        $corner $spread [llength $means] $limit]
}

# SCAN CLOCK SELECTS
# scan_en changes in a window of all scan clocks low, and the selects of the scan
# clock muxes must settle inside it. The timer puts no check on a mux select, so the
# latest arrival after the scan_en pin is judged here, at the slow corner.
if {$mode eq "capture"} {
    set port_pin [sta::get_port_pin [get_ports scan_en]]
    set port_arrival [expr {max([get_property $port_pin arrival_max_rise], [get_property $port_pin arrival_max_fall])}]
    set latest -1.0
    set latest_pin none
    foreach wrapper $scan_clock_muxes {
        set pins [get_pins -quiet $wrapper*/S]
        if {[llength $pins] != 1} {
            result 0 "capture $corner: [llength $pins] select pins for $wrapper"
            continue
        }
        set arrival [expr {max([get_property $pins arrival_max_rise], [get_property $pins arrival_max_fall]) - $port_arrival}]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pins]
        }
    }
    set text [format "capture %s scan clock selects: latest %.3f ns after the scan_en pin, at %s" $corner $latest $latest_pin]
    if {$corner eq "slow"} {
        result [expr {$latest >= 0.0 && $latest <= $select_arrival_limit}] [format "%s, limit %.1f ns" $text $select_arrival_limit]
    } else {
        puts "info $text"
    }
}

# SRAM CLOCK SCHEDULE
# Each SRAM reads its clock ahead of the registers that take its read data (a_dout,
# b_dout or dout of its wrapper), by an amount that the read path needs and the input
# side can pay for. The lead is taken as setup sees it: the earliest of those registers
# with the early derate less the latest of the macro's clock pins with the late one.
if {$mode eq "func"} {
    lassign [dict get $sram_clock_leads $corner] lead_low lead_high
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr macros
        set wrapper [regsub {\.u_macro$} [$inst getName] ""]
        set macro_latencies {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} || [$iterm getNet] eq "NULL"} continue
            set found [insertion [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
            if {[llength $found]} { lappend macro_latencies [lindex $found 1] }
        }
        set read_latencies {}
        foreach pin [get_pins -quiet "$wrapper.*dout*/CLK"] {
            set found [insertion $pin min]
            if {[llength $found]} { lappend read_latencies [lindex $found 1] }
        }
        if {![llength $macro_latencies] || ![llength $read_latencies]} {
            result 0 "func $corner SRAM clock $wrapper: [llength $macro_latencies] clocked macro pins, [llength $read_latencies] read registers"
            continue
        }
        set macro_latest [tcl::mathfunc::max {*}$macro_latencies]
        set read_earliest [tcl::mathfunc::min {*}$read_latencies]
        set lead [expr {$read_earliest - $macro_latest}]
        result [expr {$lead >= $lead_low && $lead <= $lead_high}] [format "func %s SRAM clock %s: %.3f ns ahead of its %d read registers (macro %.3f ns, registers %.3f ns), window %.2f to %.2f ns" \
            $corner $wrapper $lead [llength $read_latencies] $macro_latest $read_earliest $lead_low $lead_high]
    }
    if {!$macros} { result 0 "func $corner: no SRAM in the database" }
}

# Every register clocked in this mode must hang on one of the trees.
set all_clocked 0
dict for {name pin} $register_pins {
    if {[llength [get_property $pin clocks]]} { incr all_clocked }
}
result [expr {$clocked == $all_clocked}] "$mode $corner: $clocked of $all_clocked clocked sinks behind the group clock muxes"
exit [expr {$failures > 0}]

# KIT
# The flow reads the views that sign-off reads: technology, cells and some SRAMs from
# the flow platform's copy of the IHP kit, the other SRAMs from the kit itself.
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
proc kit_view {kind file} {
    global platform sram_kit
    foreach folder [list $platform $sram_kit] {
        if {[file exists [file join $folder $kind $file]]} { return [file join $folder $kind $file] }
    }
    error "no view $kind/$file"
}
set tech_lef [kit_view lef sg13g2_tech.lef]
set cell_lef [kit_view lef sg13g2_stdcell.lef]
set line_master RM_IHPSG13_2P_256x32_c2_bm_bist
set map_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs [lmap master [list $line_master $map_master] { kit_view lef $master.lef }]
# SRAM timing views come from the kit first. The platform's copy of the map SRAM's
# view limits its outputs to 6.4e-14 pF, a unit slip that sign-off reads as the kit's
# 0.064 pF, and the repair put a buffer on each of their 512 read data pins for it.
# The SRAM fast views are characterised at -55 C, the cells at -40 C.
proc sram_view {file} {
    global sram_kit
    if {[file exists [file join $sram_kit lib $file]]} { return [file join $sram_kit lib $file] }
    kit_view lib $file
}
set corner_libs [dict create \
    slow [list [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib] \
               [sram_view ${line_master}_slow_1p08V_125C.lib] \
               [sram_view ${map_master}_slow_1p08V_125C.lib]] \
    fast [list [kit_view lib sg13g2_stdcell_fast_1p32V_m40C.lib] \
               [sram_view ${line_master}_fast_1p32V_m55C.lib] \
               [sram_view ${map_master}_fast_1p32V_m55C.lib]]]
# The stress screen's corners time shift and capture at 1.35 V and 1.65 V. The kit has no
# SRAM views above 1.32 V, so the SRAMs keep those of the nominal supply there
# (constraints/stress.sdc scales their early delays at 1.65 V).
set stress_corner_libs [dict create \
    stress_slow [list [kit_view lib sg13g2_stdcell_slow_1p35V_125C.lib] \
                      [sram_view ${line_master}_slow_1p08V_125C.lib] \
                      [sram_view ${map_master}_slow_1p08V_125C.lib]] \
    stress_fast [list [kit_view lib sg13g2_stdcell_fast_1p65V_m40C.lib] \
                      [sram_view ${line_master}_fast_1p32V_m55C.lib] \
                      [sram_view ${map_master}_fast_1p32V_m55C.lib]]]
set stress_signoff_corners {stress_slow slow_1p35V_125C stress_fast fast_1p65V_m40C}
set signoff_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set wire_rc [file join $platform setRC.tcl]
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*}
set threads 4
# Options of the layout tool's own come from a file of tools/, where one is given.
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# DESIGN
set design_top $::env(DESIGN_TOP)
set synth_netlist [file join build synth $design_top.v]
set stage_folder [file join build flow]
set flow_sdc [file join constraints flow.sdc]
if {[info exists ::env(FLOW_SDC)]} { set flow_sdc $::env(FLOW_SDC) }

# FLOORPLAN
# The outline is 1.4:1 and sized so that the routed standard cells, the spare cells and
# the SRAMs take 52% of the core less the keep-out. The cell area is that of the last
# routed run, with an allowance for the half percent by which layouts of one RTL differ.
set routed_cell_area 709175.0           ;# um2, of g1 at 6.127 ns, without spares
set area_allowance 1.005
set aspect_ratio 1.4
set target_utilization 0.52             ;# cells and macros over the core less the keep-out, routed
set core_margin 20.0
set line_banks 8
set map_banks 8
set keepout_size 160.0

# SPARE CELLS
# Clusters of spare cells for metal-only changes (doc/spare_cells.rst): one in each cell
# of a grid over the core at the pitch below, and a double one beside each anchor group
# of registers. Every input is held low by the cluster's own tie cells.
# A change can add no diode, so each cluster keeps one for the antenna rule of its new
# wires, and a third mux leaves a select free beside the hold muxes of its two flops.
set spare_mix {
    sg13g2_inv_1 1 sg13g2_inv_4 1 sg13g2_buf_2 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 3 sg13g2_xor2_1 1 sg13g2_sdfrbpq_1 2
    sg13g2_antennanp 1
}
set spare_pitch 350.0                   ;# um between grid clusters, both ways
set spare_anchors {
    ring   {u_ring_registers.* u_ring_slave.*}
    map    {u_frame_pass.u_map_stream.map_t*}
    result {u_result_output.*}
}
set spare_anchor_copies 2
set spare_tie sg13g2_tielo
set tie_fanout 8                        ;# the library's fanout limit
set spare_row_width 30.0                ;# um of a cluster's row before the next row
# A buffer on the scan_en tree with its output open, so that an ECO can give a spare
# flop its scan enable from a pin in its own cluster.
set spare_scan_en_tap sg13g2_buf_1

proc macro_area {lef master} {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    if {![regexp "MACRO $master\\s.*?SIZE (\[0-9.\]+) BY (\[0-9.\]+) ;" $text -> width height]} { error "no size of $master in $lef" }
    expr {$width * $height}
}
set sram_area [expr {$line_banks * [macro_area [lindex $macro_lefs 0] $line_master] + $map_banks * [macro_area [lindex $macro_lefs 1] $map_master]}]

proc site_size {lef site} {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
        if {[regexp "^SITE +$site\\s*$" $line]} { set inside 1 }
        if {[info exists inside] && [regexp {^ *SIZE +([0-9.]+) +BY +([0-9.]+) *;} $line -> width height]} { return [list $width $height] }
    }
    error "no size of site $site in $lef"
}
lassign [site_size $cell_lef CoreSite] site_width row_height

# The core is (W - 2m)(H - 2m) with W = 1.4 H, solved for H. The rows and sites then
# cut the core down to whole rows and sites, so H grows by 0.1 um steps until that core
# still holds the area.
proc solve_die {core_area} {
    global core_margin aspect_ratio row_height site_width
    set margins [expr {2 * $core_margin}]
    set height [expr {ceil(10 * ($margins * ($aspect_ratio + 1) + sqrt(($margins * ($aspect_ratio + 1)) ** 2 - 4 * $aspect_ratio * ($margins ** 2 - $core_area))) / (2 * $aspect_ratio)) / 10.0}]
    while 1 {
        set width [expr {ceil(10 * $aspect_ratio * $height) / 10.0}]
        set rows [expr {floor(($height - $margins) / $row_height)}]
        set sites [expr {floor(($width - $margins) / $site_width)}]
        if {$rows * $row_height * $sites * $site_width >= $core_area} break
        set height [expr {round(10 * $height + 1) / 10.0}]
    }
    list $width $height
}

proc input_pins {lef master} {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    if {![regexp "MACRO $master\\s(.*?)END $master\\s" $text -> body]} { error "no $master in $lef" }
    regexp -all {DIRECTION INPUT ;(?!\s*USE (?:POWER|GROUND))} $body
}

set cell_core_area [expr {($area_allowance * $routed_cell_area + $sram_area) / $target_utilization + $keepout_size ** 2}]
lassign [solve_die $cell_core_area] die_width die_height

# The spares take the grid over that core, and their area is added before the die is
# solved again.
set cluster_area 0.0
set cluster_inputs 0
dict for {name count} $spare_mix {
    set cluster_area [expr {$cluster_area + $count * [macro_area $cell_lef $name]}]
    incr cluster_inputs [expr {$count * [input_pins $cell_lef $name]}]
}
set tie_area [macro_area $cell_lef $spare_tie]
set spare_regions [expr {int(ceil(($die_width - 2 * $core_margin) / $spare_pitch) * ceil(($die_height - 2 * $core_margin) / $spare_pitch))}]
set grid_spare_area [expr {$cluster_area + ceil($cluster_inputs / double($tie_fanout)) * $tie_area}]
set anchor_spare_area [expr {$spare_anchor_copies * $cluster_area + ceil($spare_anchor_copies * $cluster_inputs / double($tie_fanout)) * $tie_area}]
set tap_area [macro_area $cell_lef $spare_scan_en_tap]
set spare_area [expr {$spare_regions * ($grid_spare_area + $tap_area) + [dict size $spare_anchors] * ($anchor_spare_area + $tap_area)}]
set core_area [expr {$cell_core_area + $spare_area / $target_utilization}]
lassign [solve_die $core_area] die_width die_height

set signal_layers {Metal2 Metal5}       ;# routed, over Metal1 with the cell pins
set track_pitch {0.48 0.42}             ;# x and y, Metal1 to Metal5
set macro_halo 8.0                       ;# at least one gcell of 7.2 um between rows and a macro edge
set back_to_back_gap 20.0
set line_channel 60.0
set map_channel 110.0
set keepout_from_west 0.30              ;# share of the die width
set keepout_below_north 250.0
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopVia1 TopMetal1}
set pin_layers {Metal3 Metal4}          ;# west and east, north and south
set pin_sides {
    census_* west  result_* east
    map_* south  ring_in_* south  ring_out_* south  core_clk south  core_rst_n south  ring_clk south  ring_rst_n south
    scan_* north  test_mode north  mbist_* north
}

# SCAN
set scan_groups 4
set chains_per_group 4
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set core_clock_muxes {u_core_clock_mux0 u_core_clock_mux1 u_core_clock_mux2 u_core_clock_mux3}
set ring_clock_mux u_ring_clock_mux
set ring_group 2
set ring_crossing u_ring_crossing
# Port registers stay in the group whose clock times their port in shift and capture.
set port_groups {census_* 0 mbist_* 1 ring_in_* 2 ring_out_* 2 result_* 3 map_* 3}
set chain_balance 10
set chain_band 30.0                      ;# height of the rows of a serpentine chain order

# POWER GRID
set rail_width 0.44
set sram_metal5_width 2.0
set sram_metal5_pitch 10.0              ;# over each SRAM, to cross its Metal4 supply pins
set topmetal1_width 3.0
set topmetal1_pitch 30.0
set topmetal2_width 20.0
set topmetal2_pitch 90.0
set tap_shares {0.16667 0.5 0.83333}    ;# of the north and south edges
set tap_width 10.0
set tap_clearance 5.0                    ;# TopMetal2 spacing beside straps wider than 5 um

# PLACEMENT
set place_density 0.60
set map_channel_density 40              ;# percent, for global placement alone
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set placed_slack_share 0.05             ;# of the core period, the most that placement may miss by
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set tie_band 20.0                       ;# height of the rows of a serpentine tie order


# CLOCK TREE
set cts_cluster_size 8                  ;# the kit's fanout limit binds the tree too
set cts_max_skew 0.2
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sram_clock_driver sg13g2_buf_16     ;# the tap of each pair of SRAMs
set sram_clock_feed sg13g2_buf_4        ;# beside the group's root, driving the wire to a tap
set sram_clock_tap_span 150.0           ;# um between the clock pins of macros on one tap
# The pin where scan_clk0 enters each group's branch, and the buffers put there.
set capture_legs {0 u_core_clock_mux0.u_mux/A1 1 u_scan_clock_mux1.u_mux/A0 2 u_scan_clock_mux2.u_mux/A0 3 u_scan_clock_mux3.u_mux/A0}
set capture_balance_buffer sg13g2_buf_2
set capture_spread_limits {slow 0.15 fast 0.10}   ;# of the group means, from the specification
set capture_buffer_delays {slow 0.10 fast 0.042}  ;# what one leg buffer adds, as timed at the tree
set capture_balance_most 12             ;# leg buffers in one balance
set capture_balance_target 0.8         ;# share of a spread limit where a routed balance stops
set hold_margin 0.04                    ;# the SRAM pins keep 0.1 ns more, by their clock uncertainty
set tree_setup_margin 0.3               ;# kept at the tree for the wires that global routes add
set hold_buffer_limit 0.10              ;# share of the cell area
set port_buffer sg13g2_buf_2
set delayed_inputs {census_* ring_in_* scan_in* mbist_en}   ;# inputs that go straight to registers
set input_delay_cell sg13g2_dlygate4sd3_1
set capture_sdc [file join constraints capture.sdc]

# From the clock tree on, stages time the flow's constraints and capture at both corners.
# Capture times every group on scan_clk0 with its own port budgets and the scan_en
# window, which the flow's constraints do not give. Shift and capture are also timed at
# the stress corners, each scene in a mode of its own, so that the SRAM early derate of
# stress.sdc stays in the 1.65 V scenes. The functional paths are not timed there.
set stress_scenes {shift stress_slow shift stress_fast capture stress_slow capture stress_fast}
proc open_clocked_stage {previous} {
    global stage_folder wire_rc threads dont_use
    set_thread_count $threads
    read_corners
    read_db [file join $stage_folder $previous.odb]
    read_timing_modes
    source $wire_rc
    set_dont_use $dont_use
}

# The first named mode takes over the corners of the session. Capture gets its scenes
# before its constraints, since its port budgets measure the tree at every scene.
# A budget refers to the register nearest the mean arrival of its clock at every scene
# that has that clock, and scan_clk0 reaches every group in the flow's mode but only
# group 0 in shift. Read after the flow's constraints, shift took a group 3 register
# for its scan_clk0 budgets (-1.4 ns of hold at 1.35 V on r38). Each stress scene is
# therefore read first and alone, and its clocks stay ideal until the flow and capture
# have their budgets, since ideal arrivals add no spread.
proc read_timing_modes {} {
    global flow_sdc capture_sdc corner_libs stress_scenes
    set ::clock_tree_built 1
    set_mode flow
    set modes {}
    foreach {mode corner} $stress_scenes { lappend modes [read_stress_scene $mode $corner] }
    read_sdc -mode flow $flow_sdc
    set_mode capture
    dict for {corner libs} $corner_libs { define_scene capture_$corner -mode capture -liberty $libs }
    read_sdc -mode capture $capture_sdc
    foreach mode [concat $modes capture flow] {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# stress.sdc takes the corner from SIGNOFF_CORNER, as at sign-off.
proc read_stress_scene {mode corner} {
    global stress_corner_libs stress_signoff_corners
    set scene ${mode}_$corner
    set_mode $scene
    define_scene $scene -mode $scene -liberty [dict get $stress_corner_libs $corner]
    set ::env(SIGNOFF_CORNER) [dict get $stress_signoff_corners $corner]
    read_sdc -mode $scene [file join constraints $mode.sdc]
    unset ::env(SIGNOFF_CORNER)
    unset_propagated_clock [all_clocks]
    return $scene
}

# CAPTURE BALANCE
# Every group captures on scan_clk0 through its own branch, which the tree builder
# balances only within its skew bound over all 6,000 sinks. A group's capture clock is
# the mean late arrival at its register and SRAM clock pins, read from the hold checks
# of each capture scene alone: with both corners and the flow's clocks loaded, a pin's
# arrival property gives the latest over all of them.
proc capture_members {} {
    global scan_groups core_clock_muxes ring_clock_mux ring_group
    set block [ord::get_db_block]
    set register_pins [dict create]
    foreach pin [all_registers -clock_pins] { dict set register_pins [sta::sta_to_db_pin $pin] 1 }
    set roots {}
    for {set group 0} {$group < $scan_groups} {incr group} { lappend roots $group [lindex $core_clock_muxes $group] }
    lappend roots $ring_group $ring_clock_mux
    set members [dict create]
    foreach {group wrapper} $roots {
        set nets {}
        foreach inst [$block getInsts] {
            if {![string match "$wrapper.*" [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
        }
        set seen [dict create]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $register_pins $iterm]} {
                    dict set members [$inst getName] $group
                    continue
                }
                set outputs [lmap output [$inst getITerms] {
                    expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? [$output getNet] : [continue]}
                }]
                if {[llength $outputs] == 1} { lappend nets {*}$outputs }
            }
        }
    }
    return $members
}

proc capture_group_means {scene members} {
    set sums [dict create]
    set counts [dict create]
    set seen [dict create]
    foreach end [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000] {
        set db_inst [sta::sta_to_db_inst [get_property [get_property $end endpoint] instance]]
        if {$db_inst eq "NULL"} continue
        set name [$db_inst getName]
        if {[dict exists $seen $name] || ![dict exists $members $name]} continue
        dict set seen $name 1
        set group [dict get $members $name]
        dict incr counts $group
        dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + 1e9 * [$end target_clk_delay]}]
    }
    set means [dict create]
    foreach group [lsort [dict keys $counts]] {
        dict set means $group [expr {[dict get $sums $group] / [dict get $counts $group]}]
    }
    return $means
}

# The larger of the spreads, each over its limit.
proc capture_score {means} {
    global capture_spread_limits
    set score 0.0
    dict for {corner values} $means {
        set limit [dict get $capture_spread_limits $corner]
        set values [dict values $values]
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        set score [expr {max($score, $spread / $limit)}]
    }
    return $score
}

# A buffer goes on the leg of the group that lowers the score most, while it lowers it
# and the score is over the target.
# With estimate set, each buffer is timed on new estimates and its measured delay
# predicts the next one; without, as on routed wires, the predictions stand. Before
# routing only the slow corner is judged: on r34 the estimates put group 0's fast mean
# 0.21 ns and group 3's 0.16 ns off the extracted figures, the slow ones within 0.14.
proc balance_capture {label estimate corners {target 0.0}} {
    global capture_legs capture_balance_buffer capture_buffer_delays capture_balance_most
    set block [ord::get_db_block]
    set members [capture_members]
    set delays $capture_buffer_delays
    set means [dict create]
    foreach corner $corners {
        dict set means $corner [capture_group_means capture_$corner $members]
    }
    set added 0
    while 1 {
        set score [capture_score $means]
        set text [format "capture balance %s, %d leg buffers: score %.2f" $label $added $score]
        dict for {corner values} $means {
            append text [format ", %s" $corner]
            dict for {group mean} $values { append text [format " %s:%.3f" $group $mean] }
        }
        puts $text
        if {$added >= $capture_balance_most || $score <= $target} break
        set best ""
        set best_score $score
        dict for {group pin} $capture_legs {
            set trial $means
            dict for {corner values} $means {
                dict set trial $corner $group [expr {[dict get $values $group] + [dict get $delays $corner]}]
            }
            set trial_score [capture_score $trial]
            if {$trial_score < $best_score - 0.01} {
                set best $group
                set best_score $trial_score
            }
        }
        if {$best eq ""} break
        set index 0
        while {[$block findInst clkbuf_capture_${best}_$index] ne "NULL"} { incr index }
        insert_buffer -load_pins [get_pins [dict get $capture_legs $best]] -buffer_cell $capture_balance_buffer \
            -buffer_name clkbuf_capture_${best}_$index -net_name capture_leg_${best}_$index
        incr added
        if {$estimate} {
            estimate_parasitics -placement
            dict for {corner values} $means {
                set now [capture_group_means capture_$corner $members]
                dict set delays $corner [expr {max(0.01, [dict get $now $best] - [dict get $values $best])}]
                dict set means $corner $now
            }
        } else {
            dict for {corner values} $means {
                dict set means $corner $best [expr {[dict get $values $best] + [dict get $delays $corner]}]
            }
        }
    }
    return $added
}

# GLOBAL ROUTE
# The mouths of the map column's channels carry more wires than the placement's
# adjustments leave, and nets that detour round them there (clock trunks among them)
# cost hold buffers. The global route keeps every track, and reaches no overflow.
set route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set routed_slack_share 0.08             ;# of the core period; the ECO rounds close the rest
set route_setup_margin 0.1              ;# which hold buffers may not spend
set route_rounds 4

# DETAILED ROUTE
set route_threads 8                     ;# when the machine has them free
set antenna_diode sg13g2_antennanp
set antenna_margin 10                   ;# percent below the antenna ratios
set antenna_rounds 3
set extraction_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]

# Extraction takes the cut resistances of the technology LEF, as sign-off does, since
# setRC.tcl leaves those of the session near zero.
proc extract_routes {spef} {
    global extraction_rules tech_lef
    set handle [open $tech_lef]
    set layer ""
    set type ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} { set type "" }
        if {[regexp {^\s*TYPE\s+CUT} $line]} { set type CUT }
        if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    close $handle
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_corner_spefs $spef
}

# The kit's extraction rules are nominal. Sign-off times the slow corner with their
# capacitance times 1.12 and the fast corner with 0.88, so the flow reads copies of each
# extraction scaled the same way. The stress corners take the copy of their side, as at
# sign-off.
set corner_capacitance {slow 1.12 fast 0.88}
proc read_corner_spefs {spef} {
    global corner_capacitance stress_scenes
    set handle [open $spef]
    set text [read $handle]
    close $handle
    dict for {corner factor} $corner_capacitance {
        set copy [file rootname $spef]_$corner.spef
        set handle [open $copy w]
        puts -nonewline $handle [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $factor PF"]
        close $handle
        set scenes [list $corner capture_$corner]
        foreach {mode stress} $stress_scenes {
            if {$stress eq "stress_$corner"} { lappend scenes ${mode}_$stress }
        }
        foreach scene $scenes { read_spef -corner $scene $copy }
    }
}

# ECO
set eco_setup_margin 0.1                ;# aimed past, since each round's routes cost some
set eco_hold_margin 0.02                ;# routed wires are known, so less than before routing
set eco_rule_margin 10                  ;# percent of the slew and capacitance limits
set eco_rounds 3

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}   ;# no decap cells, which break M1.b
set kit_gds [concat [list [kit_view gds sg13g2_stdcell.gds]] [lmap master [list $line_master $map_master] { kit_view gds $master.gds }]]
set layer_map [file join $platform sg13g2.map]

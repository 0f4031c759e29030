source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set folder $::env(HANDOFF_DIR)
set signoff_ports $::env(CHECK_SIGNOFF_PORTS)

# DESIGN
set signoff_corner [dict get [dict merge $signoff_corners $stress_signoff_corners] $corner]
foreach lib [dict get [dict merge $corner_libs $stress_corner_libs] $corner] { read_liberty $lib }
read_verilog [file join $folder $design_top.v]
link_design $design_top

# PORT SLACK
# The worst setup and hold slack of the paths that end at each output and start at each
# input, as {port direction side} -> ns. An input's slack is read at the port itself,
# since a search from an input that gates or selects a clock ahead of its own reference
# register does not end (capture under sign-off's constraints on r36). Clock sources
# and inputs held by case analysis are left out.
proc port_slacks {} {
    set slacks {}
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
            set key [list [get_full_name [get_property $end endpoint]] out $side]
            set slack [get_property $end slack]
            if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} { dict set slacks $key $slack }
        }
        foreach port [all_inputs] {
            set pin [sta::get_port_pin $port]
            if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
            set slack [get_property $port slack_$side]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                dict set slacks [list [get_full_name $port] in $side] $slack
            }
        }
    }
    return $slacks
}

proc write_slacks {slacks file} {
    set handle [open $file w]
    dict for {key slack} $slacks { puts $handle [format "%s %.6f" $key $slack] }
    close $handle
}

# Sign-off's own report holds the worst setup and hold slack of every endpoint, with the
# start of that path. An output's figure is its own. An input is listed only where it
# starts an endpoint's worst path, and its figure there is that endpoint's slack, which
# can be well above the input's own worst. So an input is compared at the endpoint of
# its lowest listed figure. The reported entries are {port direction side} -> {slack
# endpoint}, and the largest gap in ns is returned.
proc report_gap {slacks reported} {
    set largest 0.0
    dict for {key entry} $reported {
        lassign $key port direction side
        lassign $entry report endpoint
        if {$direction eq "out"} {
            if {![dict exists $slacks $key]} continue
            set slack [dict get $slacks $key]
        } else {
            set slack [get_property [get_pins $endpoint] slack_$side]
        }
        set largest [expr {max($largest, abs($slack - $report))}]
    }
    return $largest
}

# The timer reads SPEF names with its own path divider, so it takes the file's for the
# read and goes back to the netlist's after it. Whatever the read reports is returned.
proc read_parasitics {spef} {
    if {![file exists $spef]} { error "no parasitics $spef" }
    set handle [open $spef]
    set head [read $handle 4096]
    close $handle
    if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} { error "no *DIVIDER line in the head of $spef" }
    sta::set_path_divider $divider
    with_output_to_variable report [list read_spef $spef]
    sta::set_path_divider /
    return $report
}

# SIGN-OFF'S CONSTRAINTS
# With CHECK_SIGNOFF set, the session times the constraints that sign-off read at this
# mode and corner, reference registers and all, on sign-off's own extraction, and writes
# their port slacks for the check of the hand-off file. Sign-off wrote the constraints
# with capacitance in fF.
if {[info exists ::env(CHECK_SIGNOFF)]} {
    set signoff_sdc [file join $::env(SIGNOFF_TIMING) $mode $signoff_corner effective.sdc]
    set signoff_spef [file join $::env(SIGNOFF_PARASITICS) $signoff_corner.spef]
    set signoff_facts [file join $::env(SIGNOFF_TIMING) $mode $signoff_corner sta.tsv]
    foreach file [list $signoff_sdc $signoff_spef $signoff_facts] {
        if {![file exists $file]} { error "no sign-off output $file" }
    }
    set_cmd_units -time ns -capacitance fF -resistance kohm
    with_output_to_variable read_report [list read_sdc $signoff_sdc]
    append read_report [read_parasitics $signoff_spef]
    foreach line [split $read_report \n] {
        if {[regexp {^(Error|Warning)} $line]} { error "sign-off's constraints or parasitics do not read on the hand-off netlist: $line" }
    }
    set slacks [port_slacks]
    if {![dict size $slacks]} { error "no port paths under $signoff_sdc" }

    set reported {}
    set handle [open $signoff_facts]
    foreach line [split [read $handle] \n] {
        lassign [split $line \t] kind side role top slack end start
        if {$kind ne "slack"} continue
        set key [expr {$top ? [list $end out $side] : [list $start in $side]}]
        if {![dict exists $slacks $key]} continue
        if {![dict exists $reported $key] || $slack < [lindex [dict get $reported $key] 0]} {
            dict set reported $key [list $slack $end]
        }
    }
    close $handle
    if {![dict size $reported]} { error "no port slacks in $signoff_facts" }

    set handle [open $signoff_ports w]
    dict for {key slack} $slacks {
        set entry [expr {[dict exists $reported $key] ? [dict get $reported $key] : {- -}}]
        puts $handle [format "%s %.6f %s" $key $slack $entry]
    }
    close $handle
    puts [format "wrote %s with %d port slacks of %s on %s, %d of them reported, at most %.3f ps from the report" \
        $signoff_ports [dict size $slacks] $signoff_sdc $signoff_spef [dict size $reported] [expr {1000 * [report_gap $slacks $reported]}]]
    exit 0
}

set sdc $::env(CHECK_SDC)
set label [file rootname [file tail $sdc]]

# OUTSIDE FILES
# The timer here would find the sign-off procs where chip integration has none, so a
# file that sources anything fails, and so does any trace of those procs.
set problems {}
set handle [open $sdc]
set text [read $handle]
close $handle
foreach word {/opt/ sdc.tcl at_mean_arrival mean_clock_arrival reference_pin} {
    if {[string first $word $text] >= 0} { lappend problems "names $word" }
}
rename ::source ::checked_source
proc ::source {args} {
    lappend ::problems "sources [lindex $args end]"
    error "the hand-off constraints source [lindex $args end]"
}

# Every line is run, so that one error does not hide the lines after it.
set sta_continue_on_error 1
set outcome [with_output_to_variable read_report [list read_sdc $sdc]]
if {$outcome ne ""} { lappend problems $outcome }
rename ::source {}
rename ::checked_source ::source
foreach line [split $read_report \n] {
    if {[regexp {^(Error|Warning)} $line]} { lappend problems [string trim $line] }
}

# HAND-OFF PARASITICS
foreach line [split [read_parasitics [file join $folder ${design_top}_$corner.spef]] \n] {
    if {[regexp {^(Error|Warning)} $line]} { lappend problems [string trim $line] }
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
# The clock pins of spare flops are held low by their tie cells until an ECO takes
# them, so a warning of unclocked pins counts only for the pins of other cells.
set warning ""
set pins {}
foreach line [concat [split $setup_report \n] [list "Warning: end"]] {
    if {[regexp {^Warning} $line]} {
        if {$warning ne "" && ([llength $pins] || ![string match *unclocked* $warning])} {
            lappend problems "[string trim $warning][expr {[llength $pins] ? ", such as [lindex $pins 0]" : ""}]"
        }
        set warning $line
        set pins {}
    } elseif {[regexp {^\s*(\S+)/CLK\s*$} $line -> inst] && [string match spare_* $inst]} {
        continue
    } elseif {[string trim $line] ne ""} {
        lappend pins [string trim $line]
    }
}

# PORT SLACK AGAINST SIGN-OFF
# Each port's worst slack must be that of sign-off's constraints on sign-off's
# parasitics, within the tolerance. The largest gaps are listed first. The distance to
# sign-off's own report is given for the ports that it holds, and judges nothing.
set tolerance $::env(CHECK_TOLERANCE)
set slacks [port_slacks]
write_slacks $slacks $::env(CHECK_PORTS)
set expected {}
set reported {}
if {[file exists $signoff_ports]} {
    set handle [open $signoff_ports]
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 6 || ![string is double -strict [lindex $line 3]]} { error "cannot read '$line' in $signoff_ports" }
        dict set expected [lrange $line 0 2] [lindex $line 3]
        if {[lindex $line 4] ne "-"} { dict set reported [lrange $line 0 2] [lrange $line 4 5] }
    }
    close $handle
}
if {![dict size $expected]} { lappend problems "no port slacks of sign-off in $signoff_ports" }
set gaps {}
set largest 0.0
dict for {key slack} $expected {
    lassign $key port direction side
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {![dict exists $slacks $key]} {
        lappend gaps [list 1e9 "$port ($direction) $check: timed by sign-off's constraints only"]
        continue
    }
    set gap [expr {[dict get $slacks $key] - $slack}]
    set largest [expr {max($largest, abs($gap))}]
    if {abs($gap) > $tolerance} {
        lappend gaps [list [expr {abs($gap)}] [format "%s (%s) %s: %.4f ns, sign-off's constraints %.4f ns, %+.4f ns apart" \
            $port $direction $check [dict get $slacks $key] $slack $gap]]
    }
}
dict for {key slack} $slacks {
    if {![dict exists $expected $key]} {
        lassign $key port direction side
        lappend gaps [list 1e9 "$port ($direction) [expr {$side eq "max" ? "setup" : "hold"}]: timed by the hand-off file only"]
    }
}
if {[llength $gaps]} {
    lappend problems "[llength $gaps] port slacks differ from sign-off's by more than $tolerance ns"
    foreach gap [lsort -real -decreasing -index 0 $gaps] { lappend problems [lindex $gap 1] }
}

proc worst {slacks direction side} {
    set values [dict values [dict filter $slacks script {key value} {
        expr {[lindex $key 1] eq $direction && [lindex $key 2] eq $side}
    }]]
    if {![llength $values]} { return - }
    format %.3f [tcl::mathfunc::min {*}$values]
}
set off_report [report_gap $slacks $reported]
set figures [format "setup %.3f hold %.3f ns, ports in %s/%s out %s/%s ns; %d port slacks at most %.3f ps from sign-off's, %d at most %.3f ps from its report" \
    [sta::worst_slack -max] [sta::worst_slack -min] [worst $slacks in max] [worst $slacks in min] \
    [worst $slacks out max] [worst $slacks out min] [dict size $expected] [expr {1000 * $largest}] \
    [dict size $reported] [expr {1000 * $off_report}]]
if {[llength $problems]} {
    puts "FAIL $label: [llength $problems] problems, $figures"
    foreach problem [lrange $problems 0 19] { puts "  $problem" }
    if {$setup_report ne ""} { puts $setup_report }
    exit 1
}
puts "PASS $label: $figures"

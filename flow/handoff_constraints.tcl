source [file join [file dirname [info script]] settings.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_folder [file join $::env(HANDOFF_DIR) constraints]
set_thread_count $threads
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db [file join $stage_folder final.odb]
set ::clock_tree_built 1
# HANDOFF_SOURCE replaces the mode's own file, for the check's faulty inputs.
read_sdc [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : [file join constraints $mode.sdc]}]
set_propagated_clock [all_clocks]
read_spef [file join $stage_folder final_$corner.spef]

# SLACK AS SIGNED OFF
proc worst_port_slack {side direction} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -path_delay $side -from [all_inputs]]
    } else {
        set paths [find_timing_paths -path_delay $side -to [all_outputs]]
    }
    set slacks [lmap path $paths { get_property $path slack }]
    if {![llength $slacks]} { return - }
    format %.4f [tcl::mathfunc::min {*}$slacks]
}
puts [format "slack %s %s: setup %.4f hold %.4f, ports in %s %s, out %s %s" $mode $corner \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [worst_port_slack max in] [worst_port_slack min in] [worst_port_slack max out] [worst_port_slack min out]]

# WRITTEN CONSTRAINTS
set written [file join $out_folder ${mode}_$corner.sdc]
write_sdc -digits 6 $written.raw

# PORT BUDGETS
# The source constraints time each port from the clock at one register of the tree
# (-reference_pin), a pin that the block's abstract does not have. Each budget is
# written instead as a number from the ideal clock edge, shifted by the clock's arrival
# at that register at this corner: the late arrival for input -max and output -min and
# the early one for the other two, as the timer takes them. Output paths lose the
# common-path credit that they had against that register, so they time slightly tighter.
proc register_arrival {clock pin side} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at $pin"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    expr {[set $side] - $edge}
}

set delay_line {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set raw [open $written.raw]
set clean [open $written w]
set resolved 0
foreach line [split [string trimright [read $raw] \n] \n] {
    if {[regexp $delay_line $line -> command direction delay clock options pin objects]} {
        set max [expr {[lsearch -exact $options -max] >= 0}]
        set min [expr {[lsearch -exact $options -min] >= 0}]
        if {$max == $min || [lsearch -exact $options -clock_fall] >= 0} {
            error "a delay with both sides or a falling clock edge: $line"
        }
        if {$direction eq "input"} {
            set number [expr {$delay + [register_arrival $clock $pin [expr {$max ? "late" : "early"}]]}]
        } else {
            set number [expr {$delay - [register_arrival $clock $pin [expr {$max ? "early" : "late"}]]}]
        }
        set line [format "%s %.6f -clock \[get_clocks {%s}\] %s%s" $command $number $clock $options $objects]
        incr resolved
    }
    puts $clean $line
    if {[string match "current_design *" $line]} {
        puts $clean "# Port delays include the clock arrival at the $corner corner."
    }
}
close $raw
close $clean
file delete $written.raw

# The file must read where the sign-off procs and the kit folders are missing.
set handle [open $written]
set text [read $handle]
close $handle
foreach word {reference_pin at_mean_arrival mean_clock_arrival /opt/ sdc.tcl} {
    if {[string first $word $text] >= 0} { error "$written still holds $word" }
}

# ONE CAPTURE CLOCK
# Every group captures on scan_clk0, so a second clock or a hold uncertainty between two
# clocks in a capture file can only come from stale constraints, such as the old skew
# between the scan clock pins.
if {$mode eq "capture"} {
    set clocks [regexp -all -line {^create_(generated_)?clock } $text]
    foreach line [split $text \n] {
        if {[regexp {^set_clock_uncertainty .*-(rise_|fall_)?from } $line] && ![regexp { -setup } $line]} {
            error "$written holds a hold uncertainty between two clocks: $line"
        }
    }
    if {$clocks != 1} { error "$written defines $clocks clocks, capture has one" }
}
puts "wrote $written with $resolved port delays resolved"

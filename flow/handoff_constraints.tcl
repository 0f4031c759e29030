source [file join [file dirname [info script]] settings.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_folder [file join $::env(HANDOFF_DIR) constraints]
set flow_folder [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : $stage_folder}]

# CORNER
# The constraints see sign-off's name of the corner (constraints/stress.sdc reads it).
# Budgets are resolved on sign-off's own extraction of the corner, the SPEF that is
# handed off with them.
set ::env(SIGNOFF_CORNER) [dict get [dict merge $signoff_corners $stress_signoff_corners] $corner]
set spef [file join $::env(SIGNOFF_PARASITICS) $::env(SIGNOFF_CORNER).spef]
if {![file exists $spef]} { error "no sign-off parasitics $spef, run sign-off first" }

# DESIGN
# This script runs in sta, the timer of sign-off. The router times a reference pin
# differently, and its late clock arrival at a register of the shift tree was 11 ps
# later than sign-off's timer gave on the same parasitics.
foreach lib [dict get [dict merge $corner_libs $stress_corner_libs] $corner] { read_liberty $lib }
read_verilog [file join $flow_folder final.v]
link_design $design_top
set ::clock_tree_built 1

# The timer reads SPEF names with its own path divider, so it takes the file's for the
# read and goes back to the netlist's after it.
proc read_parasitics {spef} {
    set handle [open $spef]
    set head [read $handle 4096]
    close $handle
    if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} { error "no *DIVIDER line in the head of $spef" }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# The parasitics are read before the constraints and again after them, as at sign-off,
# so that the port loads and drivers are timed on the extracted wires.
read_parasitics $spef
# HANDOFF_SOURCE replaces the mode's own file, for the check's faulty inputs.
set source_sdc [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : [file join constraints $mode.sdc]}]
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_parasitics $spef

# WRITTEN CONSTRAINTS
set written [file join $out_folder ${mode}_$corner.sdc]
write_sdc -no_timestamp -digits 6 $written.raw

# PORT BUDGETS
# The source constraints time each port from the clock at one register of the tree
# (-reference_pin), a pin that the block's abstract does not have. Each budget is
# written instead as a number from the ideal clock edge, shifted by the clock's arrival
# at that register at this corner. Sign-off's timer takes that arrival on the side of
# the delay, late for -max and early for -min, at inputs and outputs alike, and gives no
# common-path credit against it, so the shifted number times each port as sign-off did.
#
# The register is the one that sign-off's constraints named for the clock at this mode
# and corner. Without the layout database the timer here counts the SRAM clock pins
# into the mean and picks another register, which moved port slacks by up to 10 ps in
# shift at the slow corner of r36.
set signoff_sdc [file join $::env(SIGNOFF_TIMING) $mode $::env(SIGNOFF_CORNER) effective.sdc]
if {![file exists $signoff_sdc]} { error "no sign-off constraints $signoff_sdc, run sign-off first" }
set handle [open $signoff_sdc]
set signoff_references {}
foreach line [split [read $handle] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction clock pin]} {
        if {[dict exists $signoff_references $clock] && [dict get $signoff_references $clock] ne $pin} {
            error "$signoff_sdc names two reference registers of $clock"
        }
        dict set signoff_references $clock $pin
    }
}
close $handle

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
set references {}
foreach line [split [string trimright [read $raw] \n] \n] {
    if {[regexp $delay_line $line -> command direction delay clock options pin objects]} {
        set max [expr {[lsearch -exact $options -max] >= 0}]
        set min [expr {[lsearch -exact $options -min] >= 0}]
        if {$max == $min || [lsearch -exact $options -clock_fall] >= 0} {
            error "a delay with both sides or a falling clock edge: $line"
        }
        if {![dict exists $signoff_references $clock]} { error "$signoff_sdc names no reference register of $clock" }
        set pin [dict get $signoff_references $clock]
        set arrival [register_arrival $clock $pin [expr {$max ? "late" : "early"}]]
        set number [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "%s %.6f -clock \[get_clocks {%s}\] %s%s" $command $number $clock $options $objects]
        dict set references $clock $pin
        incr resolved
    }
    puts $clean $line
    if {[string match "current_design *" $line]} {
        puts $clean "# Written by flow/handoff_constraints.tcl from $source_sdc at the $corner corner ($::env(SIGNOFF_CORNER))."
        puts $clean "# Port delays include the clock arrival at the registers that sign-off's constraints name,"
        puts $clean "# timed on ${design_top}_$corner.spef."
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
dict for {clock pin} $references {
    puts [format "reference %s %s %s %s, early %.3f late %.3f ns" $mode $corner $clock $pin \
        [register_arrival $clock $pin early] [register_arrival $clock $pin late]]
}
puts "wrote $written with $resolved port delays resolved"

source [file join [file dirname [info script]] .. flow settings.tcl]

set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set folder $::env(HANDOFF_DIR)
set label [file rootname [file tail $sdc]]
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_verilog [file join $folder $design_top.v]
link_design $design_top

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

read_spef [file join $folder ${design_top}_$corner.spef]

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
foreach line [split $setup_report \n] {
    if {[regexp {^Warning} $line]} { lappend problems [string trim $line] }
}

set figures [format "setup %.3f hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
if {[llength $problems]} {
    puts "FAIL $label: [llength $problems] problems, $figures"
    foreach problem [lrange $problems 0 19] { puts "  $problem" }
    if {$setup_report ne ""} { puts $setup_report }
    exit 1
}
puts "PASS $label: $figures"

source [file join [file dirname [info script]] stage.tcl]

set stage $::env(CHECK_STAGE)
set sdc $::env(CHECK_SDC)
set_thread_count $threads
read_corners
read_db [file join $stage_folder $stage.odb]

# NAMES THAT MATCH NOTHING
# Each query of the constraints is watched, so that a name that finds no object is
# counted even where the command that uses it goes on.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::watched_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set objects [::watched_COMMAND {*}$args]
        if {![llength $objects] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
        return $objects
    }]
}
read_sdc $sdc
source $wire_rc

# TIMING SET-UP
set checks {-unconstrained_endpoints -no_clock -loops -generated_clocks}
with_output_to_variable setup_report { check_setup -verbose {*}$checks }
set setup_warnings [regexp -all -line {^Warning} $setup_report]

puts "$sdc on $stage: [llength $unmatched] names match nothing, $setup_warnings set-up warnings"
foreach query $unmatched { puts "  matches nothing: $query" }
if {$setup_warnings} { puts $setup_report }
if {[llength $unmatched] || $setup_warnings} { exit 1 }

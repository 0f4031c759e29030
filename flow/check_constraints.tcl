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

# The clock pins of spare flops are held low by tie cells until an ECO takes them, so
# they are left out of the unclocked pins; a warning with no other pin does not count.
set kept {}
set spare_pins 0
set warning ""
foreach line [concat [split $setup_report \n] [list "Warning: end"]] {
    if {[string match Warning* $line]} {
        if {$warning ne "" && ([llength $pins] || ![string match *unclocked* $warning])} {
            lappend kept $warning {*}$pins
        }
        set warning $line
        set pins {}
    } elseif {[regexp {^\s*(\S+)/CLK\s*$} $line -> inst] && [string match spare_* $inst] && [string match *unclocked* $warning]} {
        incr spare_pins
    } elseif {$warning ne "" && [string trim $line] ne ""} {
        lappend pins $line
    }
}
set setup_report [join $kept \n]
set setup_warnings [regexp -all -line {^Warning} $setup_report]

puts "$sdc on $stage: [llength $unmatched] names match nothing, $setup_warnings set-up warnings, $spare_pins spare flop clock pins held"
foreach query $unmatched { puts "  matches nothing: $query" }
if {$setup_warnings} { puts $setup_report }
if {[llength $unmatched] || $setup_warnings} { exit 1 }

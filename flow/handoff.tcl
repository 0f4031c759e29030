source [file join [file dirname [info script]] settings.tcl]

# Each timing view is written in a session with its own corner alone, since a session
# with both corners loaded gives the fast view the slow clock-to-output times.
set corner $::env(HANDOFF_CORNER)
set out_folder $::env(HANDOFF_DIR)
set flow_folder [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : $stage_folder}]

# CORNER
# The stress corners time shift, the mode that the stress screen runs in. The
# constraints see sign-off's name of the corner.
set ::env(SIGNOFF_CORNER) [dict get [dict merge $signoff_corners $stress_signoff_corners] $corner]
set view_sdc [file join constraints [expr {[dict exists $stress_corner_libs $corner] ? "shift.sdc" : "func.sdc"}]]

# PARASITICS
# Sign-off's own extraction of the corner is handed off, and the view is timed on it.
set spef [file join $::env(SIGNOFF_PARASITICS) $::env(SIGNOFF_CORNER).spef]
if {![file exists $spef]} { error "no sign-off parasitics $spef, run sign-off first" }
set handed_spef [file join $out_folder ${design_top}_$corner.spef]
file copy -force $spef $handed_spef

set_thread_count $threads
foreach lib [dict get [dict merge $corner_libs $stress_corner_libs] $corner] { read_liberty $lib }
read_db [file join $flow_folder final.odb]
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $handed_spef

# TIMING VIEW
# The integrator's own drivers go in front of the ports, so the view carries none.
set_drive 0 [all_inputs]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    [file join $out_folder ${design_top}_$corner.lib]

# ABSTRACT, NETLIST
# The slow session alone writes the views that have no corner.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $out_folder $design_top.lef]
    write_verilog [file join $out_folder $design_top.v]
}

source [file join [file dirname [info script]] settings.tcl]

# Each timing view is written in a session with its own corner alone, since a session
# with both corners loaded gives the fast view the slow clock-to-output times.
set corner $::env(HANDOFF_CORNER)
set out_folder $::env(HANDOFF_DIR)
set_thread_count $threads
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db [file join $stage_folder final.odb]
set ::clock_tree_built 1
read_sdc [file join constraints func.sdc]
set_propagated_clock [all_clocks]
read_spef [file join $stage_folder final_$corner.spef]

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

source [file join [file dirname [info script]] stage.tcl]
open_clocked_stage eco

set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
set antennas [check_antennas]
drt::check_drc -output_file [file join $stage_folder final_drc.rpt]
set markers 0
if {[file exists [file join $stage_folder final_drc.rpt]]} {
    set handle [open [file join $stage_folder final_drc.rpt]]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "final checks: $antennas antenna nets, $markers router markers"

save_stage final

# GDS
set gds [file join $stage_folder $design_top.gds]
exec klayout -zz -r [file join [file dirname [info script]] merge_gds.py] \
    -rd def_file=[file join $stage_folder final.def] -rd gds_file=$gds \
    -rd lef_files=[join [concat [list $tech_lef $cell_lef] $macro_lefs] { }] \
    -rd kit_gds=[join $kit_gds { }] -rd layer_map=$layer_map >@ stdout 2>@ stderr

# TIMING ON EXTRACTED WIRES
set spef [file join $stage_folder final.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
report_clock_skew
report_stage final
report_worst_slack -min

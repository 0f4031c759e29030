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

# AREA
set cell_area 0.0
set hold_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ni $fill_cells} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]] - $keepout_size * $keepout_size}]
puts [format "final area: cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%, hold buffers %.0f um2 (%.1f%% of cells)" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] $hold_area [expr {100 * $hold_area / $cell_area}]]

save_stage final

# GDS
set gds [file join $stage_folder $design_top.gds]
exec klayout -zz -r [file join [file dirname [info script]] merge_gds.py] \
    -rd def_file=[file join $stage_folder final.def] -rd gds_file=$gds \
    -rd lef_files=[join [concat [list $tech_lef $cell_lef] $macro_lefs] { }] \
    -rd kit_gds=[join $kit_gds { }] -rd layer_map=$layer_map >@ stdout 2>@ stderr

# TIMING ON EXTRACTED WIRES
set spef [file join $stage_folder final.spef]
extract_routes $spef
report_clock_skew
report_stage final
report_worst_slack -min

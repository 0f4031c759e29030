source [file join [file dirname [info script]] stage.tcl]

# A metal-only change on a released database: the change file moves pins of spare
# cells, revision ties and the cells they meet from net to net, and only the nets it
# touches are routed again. Every instance keeps its master, place and orientation.
set base_folder $stage_folder
set stage_folder [file join build eco]
file mkdir $stage_folder
set change_file $::env(ECO_CHANGE)

set_thread_count $threads
read_corners
read_db [file join $base_folder final.odb]
read_timing_modes
source $wire_rc
set_dont_use $dont_use
set block [ord::get_db_block]

# BASE INSTANCES
proc instance_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}
set base_instances [instance_record]

# CHANGE
# A pin leaves its net for the named one, which is made if the base has none. Spares and
# their tie nets are dont_touch, so each is opened for the move and closed again.
set touched [dict create]
set moved 0
proc eco_connect {inst_name pin_name net_name} {
    global block touched moved
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "ECO: $inst_name has no pin $pin_name" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    set old [$iterm getNet]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach held [list $old $net] {
        if {$held ne "NULL"} {
            dict set touched [$held getName] [$held isDoNotTouch]
            $held setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $inst setDoNotTouch $inst_held
    incr moved
}
source $change_file
dict for {name held} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch $held }
}
puts "ECO: $moved pins moved, [dict size $touched] nets touched"

# INSTANCES UNCHANGED
set changed {}
dict for {name entry} [instance_record] {
    if {![dict exists $base_instances $name]} {
        lappend changed "added $name"
    } elseif {[dict get $base_instances $name] ne $entry} {
        lappend changed "changed $name"
    }
}
dict for {name entry} $base_instances {
    if {[$block findInst $name] eq "NULL"} { lappend changed "removed $name" }
}
if {[llength $changed]} { error "ECO: instances differ from the base: [lrange $changed 0 9]" }

# ROUTING OF THE TOUCHED NETS
# The router plans only nets without wires, so each touched net loses its old wire.
lassign $signal_layers bottom_layer top_layer
routing_estimate
global_route -start_incremental
dict for {name held} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc [file join $stage_folder eco_drc.rpt] -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set_thread_count $threads
set antennas [check_antennas]
puts "ECO: $antennas antenna nets after routing"
drt::check_drc -output_file [file join $stage_folder final_drc.rpt]

save_stage final

# GDS
exec klayout -zz -r [file join [file dirname [info script]] merge_gds.py] \
    -rd def_file=[file join $stage_folder final.def] -rd gds_file=[file join $stage_folder $design_top.gds] \
    -rd lef_files=[join [concat [list $tech_lef $cell_lef] $macro_lefs] { }] \
    -rd kit_gds=[join $kit_gds { }] -rd layer_map=$layer_map >@ stdout 2>@ stderr

# TIMING ON EXTRACTED WIRES
set spef [file join $stage_folder final.spef]
extract_routes $spef
report_stage final
report_worst_slack -min

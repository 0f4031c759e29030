source [file join [file dirname [info script]] stage.tcl]

# NETLIST
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_corners
read_verilog $synth_netlist
link_design $design_top
read_sdc $flow_sdc
source $wire_rc
set_dont_use $dont_use

# DIE AND ROWS
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$die_width - $core_margin}]
set core_uy [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site

set block [ord::get_db_block]
set first_row [lindex [$block getRows] 0]
set site_width [microns [[$first_row getSite] getWidth]]
set row_height [microns [[$first_row getSite] getHeight]]
set core_lx [microns [[$block getCoreArea] xMin]]
set core_ly [microns [[$block getCoreArea] yMin]]
set core_ux [microns [[$block getCoreArea] xMax]]
set core_uy [microns [[$block getCoreArea] yMax]]

# TRACKS
# The tracks of Metal1 to Metal5 follow the site grid of the cells from the core
# origin, where the kit's own pitches would miss their pins.
lassign $track_pitch x_pitch y_pitch
set x_offset [expr {fmod($core_lx, $x_pitch)}]
set y_offset [expr {fmod($core_ly, $y_pitch)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACRO COLUMNS
proc on_row_grid {y} {
    global core_ly row_height
    expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}
}

# Lower left corners of the slots of a column of face-to-face pairs, from the bottom:
# the lower macro of a pair is mirrored so that its pins face the channel.
proc column_slots {x height channel pairs} {
    global core_ly back_to_back_gap
    set slots {}
    set y $core_ly
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set lower [on_row_grid $y]
        set upper [on_row_grid [expr {$lower + $height + $channel}]]
        lappend slots [list $x $lower MX] [list $x $upper R0]
        set y [expr {$upper + $height + $back_to_back_gap}]
    }
    return $slots
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

lassign [master_size $line_master] line_width line_height
lassign [master_size $map_master] map_width map_height
set line_slots [column_slots $core_lx $line_height $line_channel 4]
# The map column stands flush with the east edge of the core, on the site grid.
set map_x [expr {$core_lx + floor(($core_ux - $map_width - $core_lx) / $site_width) * $site_width}]
set map_slots [column_slots $map_x $map_height $map_channel 4]

# Current banks take the two lower pairs, next to the map stream pins.
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_line_bank(\d+)} $name -> bank]} {
        set slot [lindex $line_slots $bank]
    } elseif {[regexp {u_current_bank(\d+)} $name -> bank]} {
        set slot [lindex $map_slots $bank]
    } elseif {[regexp {u_prior_bank(\d+)} $name -> bank]} {
        set slot [lindex $map_slots [expr {4 + $bank}]]
    } else {
        error "macro $name has no slot in the floorplan"
    }
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr placed
}
puts "placed $placed macros"

# BLOCKAGES
# A blockage also takes away the rows under it, so that no rail is drawn there.
proc placement_blockage {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    lassign [lmap value [list $x1 $y1 $x2 $y2] { dbu $value }] lx ly ux uy
    odb::dbBlockage_create $block $lx $ly $ux $uy
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $lx || [$box xMin] >= $ux || [$box yMax] <= $ly || [$box yMin] >= $uy} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set origin_y [lindex [$row getOrigin] 1]
        set orientation [$row getOrient]
        set pieces {}
        if {[$box xMin] < $lx} {
            lappend pieces [list [$box xMin] [expr {($lx - [$box xMin]) / $step}]]
        }
        if {[$box xMax] > $ux} {
            set start [expr {[$box xMin] + (($ux - [$box xMin] + $step - 1) / $step) * $step}]
            lappend pieces [list $start [expr {([$box xMax] - $start) / $step}]]
        }
        odb::dbRow_destroy $row
        set part 0
        foreach piece $pieces {
            lassign $piece start sites
            if {$sites > 0} {
                odb::dbRow_create $block ${name}_$part $site $start $origin_y $orientation HORIZONTAL $sites $step
                incr part
            }
        }
    }
}

# Nothing is placed in the gaps between back-to-back macros, whose rows no pin reaches.
foreach {slots x width height} [list $line_slots $core_lx $line_width $line_height $map_slots $map_x $map_width $map_height] {
    for {set pair 1} {$pair < 4} {incr pair} {
        set below [expr {[lindex $slots [expr {2 * $pair - 1}] 1] + $height}]
        set above [lindex $slots [expr {2 * $pair}] 1]
        placement_blockage $x $below [expr {$x + $width}] $above
    }
}

# KEEP-OUT
# The SoC's temperature sensor and process monitor sit under this square, so it holds
# no cells and no wires below TopMetal2.
set keepout_x [expr {$keepout_from_west * $die_width - $keepout_size / 2}]
set keepout_y [expr {$die_height - $keepout_below_north - $keepout_size / 2}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
placement_blockage {*}$keepout
foreach name $keepout_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout { dbu $value }]
}
puts "keep-out [format {%.2f %.2f %.2f %.2f} {*}$keepout]"

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# The scan strips are provisional here: quarters of the core. The stitching places
# the scan pins again over the strips that placement gives.
set strip_width [expr {($core_ux - $core_lx) / $scan_groups}]
set strips {}
for {set group 0} {$group <= $scan_groups} {incr group} {
    lappend strips [expr {$core_lx + $group * $strip_width}]
}
place_block_pins $strips

save_stage floorplan

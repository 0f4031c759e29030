source [file join [file dirname [info script]] stage.tcl]
open_stage scan_insert

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset [expr {$topmetal1_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch -offset [expr {$topmetal2_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps run only over the SRAMs, where they cross the Metal4 supply pins. In the
# core they would sit on the rails and leave no room for the rails' via stacks.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch -offset [expr {$sram_metal5_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen -dont_add_pins -feed_rail_ends

# SUPPLY TAPS
# Each rail has three taps on TopMetal2 at each of the north and south edges. The
# outermost strap at an edge belongs to one net, so the other net's tap passes through
# a gap cut into it.
set block [ord::get_db_block]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]

proc strap_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend boxes $box }
        }
    }
    return $boxes
}

proc outermost {boxes edge} {
    set key [expr {$edge eq "north" ? "yMax" : "yMin"}]
    set sorted [lsort -integer -index 0 [lmap box $boxes { list [$box $key] $box }]]
    lindex [expr {$edge eq "north" ? [lindex $sorted end] : [lindex $sorted 0]}] 1
}

proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    list [$via getBottomLayer] [$via getTopLayer]
}

# Removes the part of a net's wiring on the layer that overlaps the window, with the
# vias that land on it there.
proc cut_gap {net layer x1 x2 y1 y2} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                set left [list [$box xMin] [$box yMin] $x1 [$box yMax]]
                set right [list $x2 [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_destroy $box
                foreach part [list $left $right] {
                    if {[lindex $part 2] > [lindex $part 0]} { odb::dbSBox_create $swire $layer {*}$part STRIPE }
                }
            } elseif {[$box isVia] && $layer in [via_layers $box]} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

set die_top [dbu $die_height]
# Tap edges lie on the manufacturing grid: the centre is rounded to twice the grid.
set tap_step [expr {2 * [[ord::get_db_tech] getManufacturingGrid]}]
proc tap_centre {share} {
    global die_width tap_step
    expr {int(round([dbu [expr {$share * $die_width}]] / double($tap_step))) * $tap_step}
}
set half_tap [dbu [expr {$tap_width / 2}]]
if {$half_tap % ($tap_step / 2)} { error "tap width $tap_width is off the manufacturing grid" }
set gap_margin [dbu $tap_clearance]
set taps 0
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create [$block findNet $name] $name] }
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    dict set supply_pins $name $bterm
}
foreach edge {north south} {
    foreach name {VDD VSS} {
        set box [outermost [strap_boxes [$block findNet $name] $topmetal2] $edge]
        dict set strap_y $name [list [$box yMin] [$box yMax]]
    }
    foreach name {VDD VSS} {
        set other_name [expr {$name eq "VDD" ? "VSS" : "VDD"}]
        lassign [dict get $strap_y $name] strap_y1 strap_y2
        lassign [dict get $strap_y $other_name] other_y1 other_y2
        set outer [expr {$edge eq "north" ? $strap_y2 > $other_y2 : $strap_y1 < $other_y1}]
        set side [expr {$name eq "VDD" ? -1 : 1}]
        foreach share $tap_shares {
            set centre [expr {[tap_centre $share] + $side * 2 * $half_tap}]
            set x1 [expr {$centre - $half_tap}]
            set x2 [expr {$centre + $half_tap}]
            if {$edge eq "north"} {
                lassign [list $strap_y1 $die_top [expr {$die_top - 2 * $half_tap}] $die_top] y1 y2 pin_y1 pin_y2
            } else {
                lassign [list 0 $strap_y2 0 [expr {2 * $half_tap}]] y1 y2 pin_y1 pin_y2
            }
            if {!$outer} {
                cut_gap [$block findNet $other_name] $topmetal2 [expr {$x1 - $gap_margin}] [expr {$x2 + $gap_margin}] $other_y1 $other_y2
            }
            set swire [lindex [[$block findNet $name] getSWires] 0]
            odb::dbSBox_create $swire $topmetal2 $x1 $y1 $x2 $y2 STRIPE
            set pin [odb::dbBPin_create [dict get $supply_pins $name]]
            odb::dbBox_create $pin $topmetal2 $x1 $pin_y1 $x2 $pin_y2
            $pin setPlacementStatus FIRM
            incr taps
        }
    }
}
puts "supply taps: $taps"

save_stage power_grid

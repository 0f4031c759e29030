# Spare clusters and the revision ties, placed after global placement and scan
# stitching, so that no chain takes a spare flop and placement works round them.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }]
lassign $core_box core_lx core_ly core_ux core_uy

# ROWS AND OBSTACLES
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]

set obstacles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set halo [dbu $macro_halo]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# The orientation of the row that holds the whole span, or "" where none does.
proc row_orient {x1 x2 y} {
    global row_spans
    if {![dict exists $row_spans $y]} { return "" }
    foreach span [dict get $row_spans $y] {
        lassign $span low high orient
        if {$x1 >= $low && $x2 <= $high} { return $orient }
    }
    return ""
}

# Lays a list of masters out from (x, y) in rows of at most the given width. Returns
# the places as {master x y orient}, or "" where a cell would leave the rows or meet an
# obstacle.
proc cluster_layout {masters x y width} {
    global obstacles row_height_dbu
    set places {}
    set start $x
    foreach master $masters {
        set cell_width [$master getWidth]
        if {$x > $start && $x + $cell_width - $start > $width} {
            set x $start
            incr y $row_height_dbu
        }
        set box [list $x $y [expr {$x + $cell_width}] [expr {$y + $row_height_dbu}]]
        set orient [row_orient $x [lindex $box 2] $y]
        if {$orient eq ""} { return "" }
        foreach obstacle $obstacles {
            if {[overlaps $box $obstacle]} { return "" }
        }
        lappend places [list $master $x $y $orient]
        incr x $cell_width
    }
    return $places
}

# The legal layout nearest to a point, over whole rows and steps of ten sites within
# the window.
proc nearest_layout {masters x y window width} {
    global core_lx core_ly row_height_dbu site_width_dbu
    set origin_x [dbu $core_lx]
    set origin_y [dbu $core_ly]
    lassign $window wx1 wy1 wx2 wy2
    set x_step [expr {10 * $site_width_dbu}]
    set candidates {}
    for {set row_y [expr {$origin_y + (($wy1 - $origin_y + $row_height_dbu - 1) / $row_height_dbu) * $row_height_dbu}]} {$row_y < $wy2} {incr row_y $row_height_dbu} {
        for {set cell_x [expr {$origin_x + (($wx1 - $origin_x + $x_step - 1) / $x_step) * $x_step}]} {$cell_x < $wx2} {incr cell_x $x_step} {
            lappend candidates [list [expr {abs($cell_x - $x) + abs($row_y - $y)}] $cell_x $row_y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate - cell_x row_y
        set places [cluster_layout $masters $cell_x $row_y $width]
        if {$places ne ""} { return $places }
    }
    return ""
}

proc place_cell {inst place} {
    lassign $place - x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CLUSTER CONTENT
set cluster_masters {}
dict for {name count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} { lappend cluster_masters [$db findMaster $name] }
}
set tie_master [$db findMaster $spare_tie]
set tap_master [$db findMaster $spare_scan_en_tap]
if {$tap_master eq "NULL"} { error "no master $spare_scan_en_tap for the scan_en taps" }
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} { error "no net on the port scan_en for the scan_en taps" }
set scan_en_net [$scan_en_port getNet]
set scan_en_taps {}

proc master_inputs {master} {
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr pins }
    }
    return $pins
}

# Makes one cluster at the place found for it: cells, ties, tie nets and, in the last
# place, the scan_en tap.
proc make_cluster {name masters places} {
    global block tie_master tie_fanout scan_en_net scan_en_taps
    set tap_place [lindex $places end]
    set masters [lrange $masters 0 end-1]
    set places [lrange $places 0 end-1]
    set instances {}
    set counts [dict create]
    foreach master $masters place $places {
        if {$master eq $tie_master} continue
        set short [string range [$master getName] 7 end]
        set index [expr {[dict exists $counts $short] ? [dict get $counts $short] : 0}]
        dict set counts $short [expr {$index + 1}]
        set inst [odb::dbInst_create $block $master spare_${name}_${short}_$index]
        place_cell $inst $place
        lappend instances $inst
    }
    set inputs {}
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
    }
    set ties [lrange $places [llength $instances] end]
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$tie_index]
        place_cell $tie [lindex $ties $tie_index]
        set net [odb::dbNet_create $block spare_${name}_tie_${tie_index}_net]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
        incr tie_index
    }
    foreach inst $instances { $inst setDoNotTouch 1 }

    # SCAN ENABLE TAP
    set tap [odb::dbInst_create $block [lindex $tap_place 0] spare_${name}_scan_en]
    place_cell $tap $tap_place
    foreach iterm [$tap getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $scan_en_net }
    }
    lappend scan_en_taps [$tap getName]
    return [llength $instances]
}

# The fanout tree rebuild moves each tap onto a leaf of the new scan_en tree, and a pin
# of a dont_touch cell cannot move, so the taps are held only after the rebuild.
proc hold_scan_en_taps {} {
    set block [ord::get_db_block]
    foreach name $::scan_en_taps {
        set tap [$block findInst $name]
        if {$tap eq "NULL"} { error "scan_en tap $name is gone" }
        foreach iterm [$tap getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "scan_en tap $name has lost its input net" }
        }
        $tap setDoNotTouch 1
    }
    puts "scan_en taps: [llength $::scan_en_taps] held"
}

proc cluster_with_ties {masters} {
    global tie_master tie_fanout
    set inputs 0
    foreach master $masters { incr inputs [master_inputs $master] }
    set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
    concat $masters [lrepeat $ties $tie_master]
}

set row_width [dbu $spare_row_width]
set grid_masters [concat [cluster_with_ties $cluster_masters] $tap_master]
set anchor_masters [concat [cluster_with_ties [concat {*}[lrepeat $spare_anchor_copies $cluster_masters]]] $tap_master]

# ANCHOR CLUSTERS
# Late changes land mostly at the interfaces, so the register ring, the map stream's
# output registers and the result output each get a double cluster beside them.
set spare_count 0
set cluster_count 0
dict for {name patterns} $spare_anchors {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
        }
    }
    if {![llength $xs]} { error "spare anchor $name matches no register" }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set reach [dbu $spare_pitch]
    set window [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    set places [nearest_layout $anchor_masters $x $y $window $row_width]
    if {$places eq ""} { error "no room for the spare cluster beside $name" }
    incr spare_count [make_cluster $name $anchor_masters $places]
    incr cluster_count
    puts [format "spare cluster %s at %.1f %.1f" $name [microns [lindex $places 0 1]] [microns [lindex $places 0 2]]]
}

# GRID CLUSTERS
set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch))}]
set rows [expr {int(ceil(($core_uy - $core_ly) / $spare_pitch))}]
set region_width [expr {($core_ux - $core_lx) / $columns}]
set region_height [expr {($core_uy - $core_ly) / $rows}]
set empty {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x1 [dbu [expr {$core_lx + $column * $region_width}]]
        set y1 [dbu [expr {$core_ly + $row * $region_height}]]
        set x2 [dbu [expr {$core_lx + ($column + 1) * $region_width}]]
        set y2 [dbu [expr {$core_ly + ($row + 1) * $region_height}]]
        set places [nearest_layout $grid_masters [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [list $x1 $y1 $x2 $y2] $row_width]
        if {$places eq ""} {
            lappend empty grid_${column}_$row
            continue
        }
        incr spare_count [make_cluster grid_${column}_$row $grid_masters $places]
        incr cluster_count
    }
}
puts "spare clusters: $cluster_count, $spare_count spare cells, [llength $scan_en_taps] scan_en taps, grid $columns x $rows, empty regions: [expr {[llength $empty] ? $empty : {none}}]"

# REVISION TIES
# Each bit's pair stands side by side where placement put the used cell, so that a
# metal change can move the bit's pins from one to the other.
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_ring_registers\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit level]} {
        dict set pairs $bit $level $inst
    }
}
if {[dict size $pairs] != 4} { error "expected 4 revision tie pairs, found [dict size $pairs]" }
dict for {bit pair} $pairs {
    set used ""
    dict for {level inst} $pair {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used $inst }
        }
    }
    if {$used eq ""} { error "revision bit $bit drives nothing" }
    set box [$used getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set reach [dbu 50.0]
    set masters [list [[dict get $pair low] getMaster] [[dict get $pair high] getMaster]]
    set places [nearest_layout $masters $x $y [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] [dbu 100.0]]
    if {$places eq ""} { error "no room for revision bit $bit" }
    place_cell [dict get $pair low] [lindex $places 0]
    place_cell [dict get $pair high] [lindex $places 1]
    set net [[lindex [lmap iterm [$used getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    $net setDoNotTouch 1
    dict for {level inst} $pair { $inst setDoNotTouch 1 }
}
global_connect

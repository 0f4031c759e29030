source [file join [file dirname [info script]] stage.tcl]
open_stage floorplan

# SCAN FLOPS
# The kit's scan flops have two more pins than their plain twins, so odb cannot swap
# the master in place: each flop is made anew under its name with the same nets. Its
# scan input reads its own output until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [port_net scan_en]
set swapped [dict create]

foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_flops $plain]} continue
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block ${name}_q]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $plain]] $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [dict get $nets Q]
    dict incr swapped $plain
}

dict for {plain count} $swapped { puts "scan flops from $plain: $count" }
report_stage scan_insert
save_stage scan_insert

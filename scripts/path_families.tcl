source [file join [file dirname [info script]] .. flow stage.tcl]

set stage $::env(FAMILY_STAGE)
set sdc $::env(FAMILY_SDC)
set report $::env(FAMILY_REPORT)
set goal [expr {[info exists ::env(FAMILY_GOAL)] ? $::env(FAMILY_GOAL) : 0.10}]
set folder [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : $stage_folder}]

# SLOW CORNER
set_thread_count $threads
foreach lib [dict get $corner_libs slow] { read_liberty $lib }
read_db [file join $folder $stage.odb]

# Port budgets follow the mean clock arrival once the tree is built.
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $tree_built
read_sdc $sdc
source $wire_rc
if {$tree_built} { set_propagated_clock [all_clocks] }
if {[info exists ::env(FAMILY_SPEF)]} {
    read_spef $::env(FAMILY_SPEF)
} else {
    estimate_parasitics -placement
}

# FAMILIES
# The first rule that matches a path names its family. Each rule is a start pattern and
# an end pattern on the pin names; SRAM pins belong to the u_macro instances of the
# bank wrappers.
set families {
    sram_read        {*u_macro/*}                      {*}
    sram_input       {*}                               {*u_macro/*}
    ring_crossing    {ring_*}                          {*}
    ring_crossing    {*}                               {ring_*}
    ring_crossing    {*u_ring_crossing.*}              {*}
    ring_crossing    {*}                               {*u_ring_crossing.*}
    ring_crossing    {*}                               {*u_ring_registers.*}
    ports            {census_*}                        {*}
    ports            {map_tready}                      {*}
    ports            {core_rst_n}                      {*}
    ports            {*}                               {result_*}
    ports            {*}                               {map_t*}
    ports            {*}                               {mbist_*}
    bist_compare     {*}                               {*u_mbist_controller.*}
    bist_compare     {*u_mbist_controller.*}           {*}
    rotator_lanes    {*u_window_rotator.*}             {*u_cost_lane.*}
    lanes            {*}                               {*u_cost_lane.*}
    refinement       {*}                               {*u_winner_select.winner_*}
    compare_tree     {*}                               {*u_winner_select.*}
    fusion           {*}                               {*u_map_fusion.*}
    fusion           {*u_map_fusion.*}                 {*u_frame_pass.product*}
    warp             {*u_serial_divider.*}             {*}
    warp             {*u_map_warp.*}                   {*}
    warp             {*}                               {*u_map_warp.*}
    map_stream       {*u_map_stream.*}                 {*}
    map_stream       {*}                               {*u_map_stream.*}
    frame_multiplier {*}                               {*u_frame_pass.product*}
    frame_multiplier {*}                               {*u_frame_pass.accumulator*}
    frame_pass       {*}                               {*u_frame_pass.*}
    row_multiplier   {*}                               {*u_row_setup.product*}
    row_setup        {*}                               {*u_row_setup.*}
    row_setup        {*}                               {*u_row_prior_cache.*}
    window_centre    {*}                               {*u_window_centre.*}
    window_rotator   {*}                               {*u_window_rotator.*}
    line_buffer      {*}                               {*u_census_line_buffer.*}
    census_input     {*}                               {*u_census_input.*}
    result_output    {*}                               {*u_result_output.*}
    sram_collars     {*}                               {*_bank*}
    other            {*}                               {*}
}

proc family_of {start end} {
    foreach {name start_pattern end_pattern} $::families {
        if {[string match $start_pattern $start] && [string match $end_pattern $end]} { return $name }
    }
}

# ENDPOINTS
# One path per endpoint, the worst. Each family gives its worst slack, and counts the
# endpoints below zero and below the setup goal.
set rows [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e30]
set below 0
set negative 0
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set family [family_of $start $end]
    if {$slack < 0} { incr negative }
    if {$slack < $goal} { incr below }
    if {![dict exists $rows $family]} {
        dict set rows $family [dict create endpoints 0 count 0 failing 0 worst 1e9 total 0.0 start_name "" end_name ""]
    }
    dict with rows $family {
        incr endpoints
        if {$slack < $goal} { incr count }
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$slack < $worst} {
            set worst $slack
            set start_name $start
            set end_name $end
        }
    }
}

set handle [open $report w]
puts $handle "# $stage, $sdc, slow corner, [expr {$tree_built ? {propagated clocks} : {ideal clocks}}], setup goal $goal ns, [llength $paths] endpoints"
puts $handle "# scripts/path_families.tcl"
puts $handle "family\tendpoints\tnegative\tbelow_goal\tworst_ns\ttns_ns\tworst_start\tworst_end"
set order [lsort -real -index 1 [lmap family [dict keys $rows] { list $family [dict get $rows $family worst] }]]
foreach item $order {
    set family [lindex $item 0]
    dict with rows $family {
        puts $handle [format "%s\t%d\t%d\t%d\t%.3f\t%.3f\t%s\t%s" $family $endpoints $failing $count $worst $total $start_name $end_name]
    }
}
puts $handle [format "all\t%d\t%d\t%d\t%.3f\t%.3f" [llength $paths] $negative $below [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $handle
puts "wrote $report"

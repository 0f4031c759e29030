set options [dict create {*}$argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# LIBRARIES
set_thread_count 4
read_liberty -dont_use [dict get $options dont_use] [dict get $options liberty]
read_lef [dict get $options lef]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS BY NAME
# Registers keep the names, polarity and count of the RTL, so that scan insertion,
# the chain description and the equivalence check find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}[dict get $options files]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

synthesize -stages [file join $out stages]

# RESULTS
write_netlist [file join $out $top.v]
report_results > [file join $out results.rpt]
report_cell_usage -flat > [file join $out cells.rpt]
report_estimate > [file join $out estimate.rpt]
report_checks -path_count 20 > [file join $out paths.rpt]
write_register_record -flat [file join $out registers.tsv]

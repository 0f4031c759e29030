# STRESS CORNERS
# The stress screen runs shift and capture at 1.5 V (doc/stress_screen.rst). Sign-off
# reads the cells' views at 1.35 V, 125 C and 1.65 V, -40 C, but the kit characterizes
# its SRAMs only up to 1.32 V, so there each takes its own view at the nominal supply.
# At 1.65 V the kit's scan flop's clock-to-output is 0.692 times its 1.32 V value and
# slower cells shrink less, so the SRAMs' early delays there are scaled by 0.65, below
# that figure with the 5% of common.sdc (0.657). The views time the SRAM input checks
# only while a memory enable is high, which test mode never allows, so the derate acts
# on the read data outputs alone.
if {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) eq "fast_1p65V_m40C"} {
    set_timing_derate -early -cell_delay 0.65 [get_cells {u_current_bank*.u_macro u_prior_bank*.u_macro u_line_bank*.u_macro}]
}

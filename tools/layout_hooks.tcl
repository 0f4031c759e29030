# Options that only the layout tool of tools.mk takes, read by flow/settings.tcl.

# HOLD REPAIR
# The repair pads ends that already meet the hold margin unless told not to. With the
# stress scenes in every stage that padding took r41 to 1,670 hold cells, where the
# ends under the margin needed a few dozen.
set hold_repair_options {-hold_missed_only}

source [file join [file dirname [info script]] settings.tcl]

# A stage's database cannot be read here, so the picture is drawn from its DEF.
set stage $::env(PICTURE_STAGE)
set folder [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : $stage_folder}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def [file join $folder $stage.def]
save_image -resolution 2.0 [file join $folder $stage.png]

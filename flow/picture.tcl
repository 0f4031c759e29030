source [file join [file dirname [info script]] settings.tcl]

# A stage's database cannot be read here, so the picture is drawn from its DEF.
set stage $::env(PICTURE_STAGE)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def [file join $stage_folder $stage.def]
save_image -resolution 2.0 [file join $stage_folder $stage.png]

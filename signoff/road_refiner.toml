include = "signoff/road_refiner.limits.toml"
design = "design.json"

[files]
synth = "build/synth/road_refiner.v"
def = "build/flow/final.def"
gds = "build/flow/road_refiner.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

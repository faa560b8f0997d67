include = "signoff/assabet_ncc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/assabet_ncc.v"
def = "build/place/assabet_ncc.def"
gds = "build/final/assabet_ncc.gds"

[[mode]]
name = "func"
sdc = ["constraints/assabet_ncc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/assabet_ncc.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/assabet_ncc.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

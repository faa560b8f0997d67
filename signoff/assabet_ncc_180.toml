include = ["signoff/assabet_ncc_180.limits.toml", "signoff/assabet_ncc.common.toml"]
design = "design.json"

# The 180 MHz grade judges the same layout as the 160 MHz limits.
# A run may judge a copy of the layout: -D layout=FOLDER -D synthesis=FOLDER
[vars]
layout = "build/final"
synthesis = "build/synth"

[files]
synth = "$synthesis/assabet_ncc.v"
def = "$layout/assabet_ncc.def"
gds = "$layout/assabet_ncc.gds"

# Modes of the 180 MHz grade: the constraints take the core period from
# CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/assabet_ncc.sdc"]
vars = { CORE_PERIOD = "5.555" }

[[mode]]
name = "shift"
sdc = ["constraints/assabet_ncc.sdc"]
vars = { CORE_PERIOD = "5.555" }

[[mode]]
name = "bist"
sdc = ["constraints/assabet_ncc.sdc"]
vars = { CORE_PERIOD = "5.555" }

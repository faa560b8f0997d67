include = ["signoff/assabet_ncc.limits.toml", "signoff/assabet_ncc.common.toml"]
design = "design.json"

# A run may judge a copy of the layout: -D layout=FOLDER -D synthesis=FOLDER
[vars]
layout = "build/final"
synthesis = "build/synth"

[files]
synth = "$synthesis/assabet_ncc.v"
def = "$layout/assabet_ncc.def"
gds = "$layout/assabet_ncc.gds"

# The memory fault run plants faults in the macros' read data from the
# testbench, which the design's own runs may not reach into, so it is an
# extra bench of its own.
[[extra_bench]]
top = "assabet_ncc_tb"
files = ["tb/assabet_tb_pkg.sv", "tb/assabet_ncc_tb.sv"]
defines = ["ASSABET_BIST_FAULTS"]
plusargs = ["+test=bist_faults +seed=10"]

# Hand-off views, rebuilt from the final layout by make handoff
[[rebuilt]]
committed = "views/assabet_ncc.lef"
built = "build/handoff/assabet_ncc.lef"

[[rebuilt]]
committed = "views/assabet_ncc_*.lib"
built = "build/handoff/assabet_ncc_*.lib"

[[rebuilt]]
committed = "views/assabet_ncc_*.sdc"
built = "build/handoff/assabet_ncc_*.sdc"

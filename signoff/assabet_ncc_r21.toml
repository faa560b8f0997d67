include = ["signoff/assabet_ncc.limits.toml", "signoff/assabet_ncc.common.toml"]
design = "build/r21/design.json"

# Revision 2.1, release 2.0's layout after the metal-only ECO of the loss
# flag and the new ID. make builds the patched copy's design description,
# RTL and benches, and this layout.
[vars]
layout = "build/r21/final"
synthesis = "build/r21/synth"

[files]
synth = "$synthesis/assabet_ncc.v"
def = "$layout/assabet_ncc.def"
gds = "$layout/assabet_ncc.gds"

# The design's bench holds the specification's limit of 12 runs, so the
# revision's own run of the loss flag is an extra bench.
[[extra_bench]]
top = "assabet_ncc_tb"
files = ["build/r21/src/tb/assabet_tb_pkg.sv", "build/r21/src/tb/assabet_ncc_tb.sv"]
plusargs = ["+test=loss_flag"]

# The memory fault runs plant faults in the macros' read data.
[[extra_bench]]
top = "assabet_ncc_tb"
files = ["build/r21/src/tb/assabet_tb_pkg.sv", "build/r21/src/tb/assabet_ncc_tb.sv"]
defines = ["ASSABET_BIST_FAULTS"]
plusargs = ["+test=bist_faults +seed=10", "+test=bist_back_clock +seed=11"]

# Release 2.0's final layout, as make builds it, is the start. Only metal
# and via shapes may change.
[frozen]
start = "build/final/assabet_ncc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# The ECO's own targets: no cell added, removed, moved or resized, and nets
# routed again within twice the estimate of the plan (section "Revision 2.1
# ECO").
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 244

# Hand-off views of the revision, rebuilt from its final layout by make
# handoff. The LEF abstract is release 2.0's; the models and constraints
# are copied by make revision-views.
[[rebuilt]]
committed = "views/assabet_ncc.lef"
built = "build/r21/handoff/assabet_ncc.lef"

[[rebuilt]]
committed = "views/r21/assabet_ncc_*.lib"
built = "build/r21/handoff/assabet_ncc_*.lib"

[[rebuilt]]
committed = "views/r21/assabet_ncc_*.sdc"
built = "build/r21/handoff/assabet_ncc_*.sdc"

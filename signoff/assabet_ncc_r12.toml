include = ["signoff/assabet_ncc.limits.toml", "signoff/assabet_ncc.common.toml", "signoff/assabet_ncc_r12.swept.toml"]
design = "build/rev12/design.json"

# Revision 1.2, the layout of release 1.1 after the functional ECO of the
# inclusive peak threshold and the new ID. make builds the design
# description, the RTL and benches of the patched copy, and this layout.
[vars]
layout = "build/rev12/final"
synthesis = "build/rev12/synth"

[files]
synth = "$synthesis/assabet_ncc.v"
def = "$layout/assabet_ncc.def"
gds = "$layout/assabet_ncc.gds"

[[extra_bench]]
top = "assabet_ncc_tb"
files = ["build/rev12/src/tb/assabet_tb_pkg.sv", "build/rev12/src/tb/assabet_ncc_tb.sv"]
defines = ["ASSABET_BIST_FAULTS"]
plusargs = ["+test=bist_faults +seed=10"]

# Release 1.1's final layout, as make builds it, is the start. The swept
# cells are listed in the included file that make revision-except writes.
[frozen]
start = "build/final/assabet_ncc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO's own targets: no cell moved, and cells added and nets rerouted
# within twice the estimate of the plan (section "Revision 1.2 ECO").
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1120

[[goal]]
figure = "nets_rerouted"
max = 2120

# Hand-off views of the revision, rebuilt from its final layout by make
# handoff. The LEF abstract is release 1.1's; the models and constraints
# differ and are copied by make revision-views.
[[rebuilt]]
committed = "views/assabet_ncc.lef"
built = "build/rev12/handoff/assabet_ncc.lef"

[[rebuilt]]
committed = "views/r12/assabet_ncc_*.lib"
built = "build/rev12/handoff/assabet_ncc_*.lib"

[[rebuilt]]
committed = "views/r12/assabet_ncc_*.sdc"
built = "build/rev12/handoff/assabet_ncc_*.sdc"

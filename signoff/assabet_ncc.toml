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

# The chip's TopMetal2 straps land on five taps a rail, three north and two south.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 425.76, 1904.80], ["TopMetal1", 1277.28, 1904.80], ["TopMetal1", 2128.80, 1904.80], ["TopMetal1", 638.88, 95.00], ["TopMetal1", 1916.16, 95.00]]
sources.VSS = [["TopMetal1", 425.76, 1856.80], ["TopMetal1", 1277.28, 1856.80], ["TopMetal1", 2128.80, 1856.80], ["TopMetal1", 638.88, 31.00], ["TopMetal1", 1916.16, 31.00]]

# Modes under the specification's 160 MHz limits: the constraints take the
# core period from CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/assabet_ncc.sdc"]
vars = { CORE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/assabet_ncc.sdc"]
vars = { CORE_PERIOD = "6.25" }

[[mode]]
name = "bist"
sdc = ["constraints/assabet_ncc.sdc"]
vars = { CORE_PERIOD = "6.25" }

# Goals of release 3.0 beside the specification's limits (plan, section
# "Release 3.0"): the die class of the 180 MHz grade and a cell area 4% over
# release 2.0's 1,958,157 um2. The power goal is judged at the 180 MHz
# workload, in signoff/assabet_ncc_180.toml.
[[goal]]
figure = "cell_area_um2"
max = 2040000

[[goal]]
figure = "die_area_um2"
max = 5000000

# The design's bench holds the specification's limit of 12 runs, so the run
# of the peak record's loss flag is an extra bench.
[[extra_bench]]
top = "assabet_ncc_tb"
files = ["tb/assabet_tb_pkg.sv", "tb/assabet_ncc_tb.sv"]
plusargs = ["+test=loss_flag"]

# The memory fault runs plant faults in the macros' read data from the
# testbench, which the design's own runs may not reach into, so they are
# extra benches of their own.
[[extra_bench]]
top = "assabet_ncc_tb"
files = ["tb/assabet_tb_pkg.sv", "tb/assabet_ncc_tb.sv"]
defines = ["ASSABET_BIST_FAULTS"]
plusargs = ["+test=bist_faults +seed=10", "+test=bist_back_clock +seed=11"]

# A core reset in the middle of a merge of end-of-frame records, which the
# design's bench does not reach
[[extra_bench]]
top = "reset_merge_tb"
files = ["tb/assabet_tb_pkg.sv", "tb/reset_merge_tb.sv"]
plusargs = ["+test=reset_merge"]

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

# Map of the registers that synthesis merged, for later ECOs
[[rebuilt]]
committed = "views/assabet_ncc_merge_map.tsv"
built = "build/merge_map/merge_map.tsv"

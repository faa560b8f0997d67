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

# The workload's power is taken at the grade's own period: the bench runs
# core_clk at design.json's 6.25 ns unless told otherwise. The chip's
# TopMetal2 straps land on five taps a rail, three north and two south.
[power]
workload = "test=workload +period_ns=5.555"
mode = "func"
sources.VDD = [["TopMetal1", 425.76, 1904.80], ["TopMetal1", 1277.28, 1904.80], ["TopMetal1", 2128.80, 1904.80], ["TopMetal1", 638.88, 95.00], ["TopMetal1", 1916.16, 95.00]]
sources.VSS = [["TopMetal1", 425.76, 1856.80], ["TopMetal1", 1277.28, 1856.80], ["TopMetal1", 2128.80, 1856.80], ["TopMetal1", 638.88, 31.00], ["TopMetal1", 1916.16, 31.00]]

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

# Goals of release 3.0 beside the 180 MHz limits (plan, section "Release
# 3.0"): a cell area 4% over release 2.0's 1,958,157 um2, and the power of
# the workload at 180 MHz, release 2.0's 443.5 mW scaled to 499 mW with
# room for the added registers and repair.
[[goal]]
figure = "cell_area_um2"
max = 2040000

[[goal]]
figure = "power_mw"
max = 515

# The runs that the design's bench cannot hold, as in the 160 MHz
# configuration
[[extra_bench]]
top = "assabet_ncc_tb"
files = ["tb/assabet_tb_pkg.sv", "tb/assabet_ncc_tb.sv"]
plusargs = ["+test=loss_flag"]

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

# Hand-off views, rebuilt from the final layout by make handoff: the same
# files as in the 160 MHz configuration, with the integration constraints
# of both grades
[[rebuilt]]
committed = "views/assabet_ncc.lef"
built = "build/handoff/assabet_ncc.lef"

[[rebuilt]]
committed = "views/assabet_ncc_*.lib"
built = "build/handoff/assabet_ncc_*.lib"

[[rebuilt]]
committed = "views/assabet_ncc_*.sdc"
built = "build/handoff/assabet_ncc_*.sdc"

[[rebuilt]]
committed = "views/assabet_ncc_merge_map.tsv"
built = "build/merge_map/merge_map.tsv"

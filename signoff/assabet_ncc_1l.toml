include = ["signoff/assabet_ncc_1l.limits.toml", "signoff/assabet_ncc.common.toml"]
design = "designs/assabet_ncc_1l.json"

# The one-lane derivative has a layout of its own, built under build/1l.
# A run may judge a copy of the layout: -D layout=FOLDER -D synthesis=FOLDER
[vars]
layout = "build/1l/final"
synthesis = "build/1l/synth"

[files]
synth = "$synthesis/assabet_ncc.v"
def = "$layout/assabet_ncc.def"
gds = "$layout/assabet_ncc.gds"

# The chip's TopMetal2 straps land on five taps a rail, three north and two
# south, at the derivative's own outline.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 399.36, 1768.72], ["TopMetal1", 1198.56, 1768.72], ["TopMetal1", 1997.76, 1768.72], ["TopMetal1", 599.52, 95.00], ["TopMetal1", 1798.08, 95.00]]
sources.VSS = [["TopMetal1", 399.36, 1720.72], ["TopMetal1", 1198.56, 1720.72], ["TopMetal1", 1997.76, 1720.72], ["TopMetal1", 599.52, 31.00], ["TopMetal1", 1798.08, 31.00]]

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

# The design's bench holds the specification's limit of 12 runs, so the run
# of the peak record's loss flag is an extra bench.
[[extra_bench]]
top = "assabet_ncc_tb"
files = ["tb/assabet_tb_pkg.sv", "tb/assabet_ncc_tb.sv"]
defines = ["ASSABET_ONE_LANE"]
plusargs = ["+test=loss_flag"]

# The memory fault runs plant faults in the macros' read data from the
# testbench, which the design's own runs may not reach into, so they are
# extra benches of their own.
[[extra_bench]]
top = "assabet_ncc_tb"
files = ["tb/assabet_tb_pkg.sv", "tb/assabet_ncc_tb.sv"]
defines = ["ASSABET_ONE_LANE", "ASSABET_BIST_FAULTS"]
plusargs = ["+test=bist_faults +seed=10", "+test=bist_back_clock +seed=11"]

# A core reset in the middle of a merge of end-of-frame records, which the
# design's bench does not reach
[[extra_bench]]
top = "reset_merge_tb"
files = ["tb/assabet_tb_pkg.sv", "tb/reset_merge_tb.sv"]
defines = ["ASSABET_ONE_LANE"]
plusargs = ["+test=reset_merge"]

# Goals of the one-lane derivative (plan, section "One-lane derivative"): the
# die of its frozen outline, its cell area with 2% for the repairs after the
# first layout, and the power of its own workload.
[[goal]]
figure = "die_area_um2"
max = 4295000

[[goal]]
figure = "cell_area_um2"
max = 1600000

[[goal]]
figure = "power_mw"
max = 280

# Hand-off views, rebuilt from the derivative's final layout by
# make handoff PART=1l
[[rebuilt]]
committed = "views/1l/assabet_ncc.lef"
built = "build/1l/handoff/assabet_ncc.lef"

[[rebuilt]]
committed = "views/1l/assabet_ncc_*.lib"
built = "build/1l/handoff/assabet_ncc_*.lib"

[[rebuilt]]
committed = "views/1l/assabet_ncc_*.sdc"
built = "build/1l/handoff/assabet_ncc_*.sdc"

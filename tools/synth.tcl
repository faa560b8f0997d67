# Synthesis of assabet_ncc

source flow/settings.tcl
set top $::env(DESIGN)
set out $::env(SYNTH_DIR)

# read the slow corner, standard cells first so that they set the units
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set_dont_use $dont_use_cells

# Keep every register in its own polarity, because the register-level checks
# against the RTL cannot follow inverted ones. Registers that are constant,
# equal or complementary from reset on are merged: sign-off's equivalence and
# RTL checks follow merged registers, and keeping them cost 642 flip-flops
# and 48,800 um2 of final cell area (run record "Recovery 3").
set_design_rules -same_polarity

set_thread_count $::env(THREADS)

# A counting run keeps every module, so that cells can be counted by module.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES)} {
    set_keep_hierarchy -all
}

# read the design
set rtl_options {}
foreach define $::env(RTL_DEFINES) {
    lappend rtl_options -define $define
}
read_rtl -top $top {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock the macros ahead of their capture flops by the layout's lead. Without
# it the read paths miss the clock by about 0.6 ns at 5.555 ns, and synthesis
# then aims every path of the clock at what is in reach (FLOW-042).
set_clock_latency -$macro_clock_lead [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]

# Synthesis keeps no margin of its own for what layout loses. The routed
# layout missed the clock on adders and on the pixel input's carry chain (run
# record "Routing 2"), so synthesis builds against a late cell derate 5%
# above the constraints' 1.05.
set_timing_derate -late -cell_delay 1.10

synthesize
report_results
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
write_netlist $out/$top.v

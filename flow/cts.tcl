# Clock trees of assabet_ncc

source flow/open.tcl
set out $::env(CTS_DIR)

read_db $::env(PLACE_DIR)/$design.odb
load_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Take the macro clock pins off the clock nets. They join the register tree
# after it is built, ahead of their capture flops, and would otherwise be
# balanced against the flops.
set macro_clocks {}
dict for {role macro} [macro_roles] {
    foreach pin {A_CLK B_CLK} {
        set iterm [$macro findITerm $pin]
        $iterm disconnect
    }
    dict set macro_clocks $role $macro
}

# build the trees of core_clk, its gated branch and ring_clk
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -balance_levels

# The spare flip-flops join the tree as sinks, and only then become
# dont_touch, because the tree builder cannot connect a dont_touch sink.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

estimate_parasitics -placement
source flow/macro_clocks.tcl

# place the new clock cells
detailed_placement
global_connect

# Read the constraints again, now that the port budgets can take their
# reference pins from the built tree.
set ::clock_tree_built 1
load_constraints

# repair setup and hold at both corners
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_connect
check_placement

source flow/reports.tcl
report_clock_skew > $out/skew.rpt
report_macro_clocks $macro_clocks $out/macro_clocks.rpt
save_stage $out

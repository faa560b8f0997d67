# Routing of assabet_ncc

source flow/open.tcl
set out $::env(ROUTE_DIR)

read_db $::env(CTS_DIR)/$design.odb
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally. Overflow is summed from the congestion report, because
# the router goes on where the tracks themselves are free, and the routing
# check fails on it.
global_route -congestion_iterations $congestion_iterations -congestion_report_file [fresh_report $out/congestion_first.rpt] \
    -allow_congestion
puts "routing: global route overflow [congestion_overflow $out/congestion_first.rpt] tracks"

# repair slew and hold on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
set_max_transition $max_signal_slew [current_design]
repair_design -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Take back the setup that the hold cells cost. A delay cell on a port's
# path holds the gated registers behind it, and the input budgets leave
# little time after it.
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file [fresh_report $out/congestion.rpt]
puts "routing: global route overflow after hold repair [congestion_overflow $out/congestion.rpt] tracks"

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect

# Fill the rows before detailed routing, with plain fill cells only, because
# the decap cells break rule M1.b next to some wires.
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

save_stage $out

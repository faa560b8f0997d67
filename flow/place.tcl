# Placement of assabet_ncc

source flow/open.tcl
set out $::env(PLACE_DIR)

read_db $::env(FLOORPLAN_DIR)/$design.odb
load_constraints

# Clock the macros ahead of their capture flops by the lead that the clock
# tree stage gives them, so that the repairs under ideal clocks see the read
# paths and the paths into the macros as the tree will make them.
set_clock_latency -$macro_clock_lead [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

source flow/corner_blockages.tcl
source flow/capture_flops.tcl
set port_flops {}
if {$pixel_port_flops} {
    source flow/port_flops.tcl
}

# first placement, which orders the scan chains
global_placement -density $place_density -skip_io
source flow/scan_stitch.tcl

# share tie cells among neighbouring loads
source flow/tie_cells.tcl

# timing-driven placement of the stitched netlist
global_placement -density $place_density -skip_io -timing_driven -incremental
foreach inst [concat $capture_flops $port_flops] {
    $inst setPlacementStatus PLACED
}

# spare cell groups among the placed logic
source flow/spare_cells.tcl

# Move each scan input gate beside the first flop of its chain. The gate's
# output is constant outside shift, which the repairs in function mode
# pass by, so the long wire must be the one from the port.
foreach {gate head} $scan_heads {
    $gate setLocation {*}[$head getLocation]
}
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_utilization $max_utilization
detailed_placement

# setup repair with placement wires at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
check_placement

source flow/reports.tcl
save_stage $out

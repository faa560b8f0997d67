# Timing of a routed stage on extracted wires

source flow/open.tcl
set out $::env(STAGE_DIR)

# Time the saved database in a session of its own, so that no estimate of
# the stage itself is left among the extracted wires.
read_db $out/$design.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the constraints after the extraction, so that the port budgets take
# their reference register from the extracted clock arrivals.
extract_for_timing $out/$design.spef
set ::clock_tree_built 1
load_constraints

source flow/reports.tcl
source flow/route_reports.tcl

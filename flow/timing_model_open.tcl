# Session set-up of the timing views

set view_start [clock milliseconds]
source flow/timing_model_settings.tcl
set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
if {$corner ni $view_corners} {
    error "unknown corner $corner, not one of $view_corners"
}

# Load the one corner alone. With several corners in a session, a fast view
# can take some of the slow corner's delays.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $corner_libs($corner) {
    read_liberty $lib
}

read_db $::env(FINAL_DIR)/$design.odb
read_spef $::env(TIMING_VIEWS_DIR)/parasitics/${design}_$corner.spef
set ::clock_tree_built 1

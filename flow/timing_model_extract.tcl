# Extraction of the final layout for the timing views

set view_start [clock milliseconds]
source flow/open.tcl
source flow/timing_model_settings.tcl
set out $::env(TIMING_VIEWS_DIR)/parasitics
read_db $::env(FINAL_DIR)/$design.odb

use_lef_cut_resistance
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$design.spef

# scale a copy for each corner, as the flow's timing does
foreach corner $view_corners {
    scale_spef_capacitance $out/$design.spef $out/${design}_$corner.spef [dict get $view_capacitance $corner]
}
file delete $out/$design.spef
puts [format "extraction: %s in %.0f s" [join $view_corners ", "] [expr {([clock milliseconds] - $view_start) / 1000.0}]]

# Setup slack of every register and port endpoint of a layout at the slow
# corner, for one mode and core period. A routed layout is timed with the
# parasitics that sign-off extracted (SPEF), a placed one with wires
# estimated from placement (SPEF empty; CLOCK_TREE=0 before the clock tree).
# Writes one line an endpoint: slack, endpoint, startpoint. Run in openroad
# with LAYOUT_DEF, SPEF, SDC_FILE, SDC_MODE, CORE_PERIOD, SLACK_MAX, THREADS
# and OUT in the environment.

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
# Read the parasitics before the constraints: the port budgets take their
# reference pin from the mean clock arrival when the constraints are read.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    read_sdc $::env(SDC_FILE)
} else {
    read_sdc $::env(SDC_FILE)
    source $rc_script
    estimate_parasitics -placement
}
if {!$::clock_tree_built} {
    set_clock_latency -$macro_clock_lead [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
}

set out [open $::env(OUT) w]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $::env(SLACK_MAX)]
foreach path $paths {
    puts $out [format "%.4f\t%s\t%s" [get_property $path slack] \
                   [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $out
puts "endpoint_slack: [llength $paths] endpoints at or below $::env(SLACK_MAX) ns"

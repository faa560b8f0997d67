# Mean clock arrival at the registers, for the integration constraints

source flow/timing_model_open.tcl
set mode $::env(SDC_MODE)

# read the mode's whole constraints, drivers included, as sign-off does
read_sdc $::env(SDC_FILE)

set out [open $::env(ARRIVAL_FILE) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrival [mean_clock_arrival $name]
    puts $out [join [list $mode $corner $name [format %.6f $arrival]] \t]
    puts [format "arrivals: %s mode, %s corner, %s %.4f ns" $mode $corner $name $arrival]
}
close $out
puts [format "arrivals: %s mode, %s corner, in %.0f s" $mode $corner [expr {([clock milliseconds] - $view_start) / 1000.0}]]

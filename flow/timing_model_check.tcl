# Flat timing of the ports, to check the timing model against

source flow/timing_model_open.tcl
read_sdc $::env(MODEL_SDC)
set out [open $::env(FLAT_FILE) w]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# The model carries no clock uncertainty, so leave it out here too.
set_clock_uncertainty 0 [all_clocks]

# write one figure a line
proc figure {args} {
    global out
    puts $out [join $args \t]
}

# find the worst slack of some path ends, empty without a path
proc worst_slack_of {ends} {
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Time the setup and hold of each input against one clock at a time, with
# the inputs launched by that clock, so that no crossing takes part. The
# setup is then the period less the slack, and the hold the negative slack.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        foreach edge {rise fall} {
            foreach {side check} {max setup min hold} {
                set slack [worst_slack_of [find_timing_paths -${edge}_from $port -to $clock \
                    -path_delay $side -group_path_count 1]]
                if {$slack eq ""} continue
                set value [expr {$side eq "max" ? $period - $slack : -$slack}]
                figure input [get_full_name $port] $name $check $edge [format %.6f $value]
            }
        }
    }
    unset_input_delay -clock $clock $inputs
    puts "check: inputs timed against $name"
}

# Time the clock to output of each output without derates. The model's delay
# arcs carry none, because the top derates them as it does any cell's.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 1]
                if {![llength $ends]} continue
                set arrival [get_property [lindex $ends 0] arrival]
                foreach end $ends {
                    set other [get_property $end arrival]
                    set arrival [expr {$side eq "max" ? max($arrival, $other) : min($arrival, $other)}]
                }
                figure output [get_full_name $port] $name $side $edge [format %.6f $arrival]
            }
        }
    }
    unset_output_delay -clock $clock $outputs
    puts "check: outputs timed against $name"
}

# report the capacitance of each port's net
foreach port [concat [all_inputs] $outputs] {
    with_output_to_variable text [list report_net -digits 6 [get_full_name $port]]
    figure net [get_full_name $port] - - - [string map {\n " | "} $text]
}
close $out
puts [format "check: %s corner timed flat in %.0f s" $corner [expr {([clock milliseconds] - $view_start) / 1000.0}]]

# Assabet-NCC constraints

# choose the mode (func, shift or bist)
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift bist}} {
    error "unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Core clock period in function and memory BIST, in ns: the mode variable
# CORE_PERIOD (5.555 for the 180 MHz grade, 6.25 for the 160 MHz limits),
# as a Tcl or an environment variable. The layout is built for the 180 MHz
# grade.
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 5.555
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "CORE_PERIOD is not a period in ns: $core_period"
}

# core clock
if {$shift} {
    create_clock -name core_clk -period 40.0 [get_ports core_clk]
} else {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
}

# Ring clock. In shift mode the test clock multiplexer puts the ring domain on
# core_clk, so ring_clk has no clock there.
if {!$shift} {
    create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
}

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Function and memory BIST run with test_mode low, which selects ring_clk and
# the synchronized resets. Shift holds it high.
set_case_analysis $shift [get_ports test_mode]
# Scan flops take D in function and BIST, SCD in shift.
set_case_analysis $shift [get_ports scan_en]

# The BIST multiplexers in every SRAM wrapper select the controller while its
# active register (bit 84 of the BIST bus, the active field) is set, which is
# the only state that mode times.
if {$mode eq "bist"} {
    set_case_analysis 1 [get_pins -of_objects [get_cells {u_mbist.bist[84]$*}] -filter "direction == output"]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# electrical limits
set_max_fanout 8 [current_design]

# port groups
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser pix_tlast}]
set pixel_outputs [get_ports pix_tready]
set peak_inputs [get_ports peak_tready]
set peak_outputs [get_ports {peak_tdata[*] peak_tvalid peak_tlast}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set resets [get_ports {core_rst_n ring_rst_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat $pixel_outputs $peak_outputs]
set_load 0.050 [concat $ring_outputs $test_outputs]

# Port budgets count from the mean clock arrival at the registers, so each
# delay takes its reference pin from the sign-off procedures once the tree
# exists.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
if {$shift} {
    set ring $core
} else {
    set ring [at_mean_arrival ring_clk]
}

# pixel input, west edge
set_input_delay {*}$core -max 2.5 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 2.5 $pixel_outputs
set_output_delay {*}$core -min 0.0 $pixel_outputs

# peak output, east edge
set_input_delay {*}$core -max 3.1 $peak_inputs
set_input_delay {*}$core -min 0.0 $peak_inputs
set_output_delay {*}$core -max 3.1 $peak_outputs
set_output_delay {*}$core -min 0.0 $peak_outputs

# register ring, south edge
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Test ports, south edge. The scan ports pass an AND with test_mode at
# the chain ends, so they have timed paths in shift only.
set_input_delay {*}$core -max 20.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 20.0 $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs

# crossings
# The core and ring clocks are asynchronous. Every crossing goes through a
# synchronizer or a held word, so it is bounded to one core period of the
# function clock and has no hold relation.
if {!$shift} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
}

# The resets are asserted asynchronously and released through their
# synchronizers (in shift straight from the pins), so they get the same bound.
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

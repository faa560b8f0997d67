# Pin placement

set die_box [$block getDieArea]
set die_ux [expr {[$die_box xMax] / double($dbu)}]
set die_uy [expr {[$die_box yMax] / double($dbu)}]

# The pixel input enters at the gap in the middle of column A, next to pix_in.
set gap_top [lindex $macro_box(lb5) 1]
set gap_bottom [lindex $macro_box(lb4) 3]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$gap_bottom + $macro_halo}] [expr {$gap_top - $macro_halo}]] \
    -pin_names {pix_tdata[*] pix_tvalid pix_tready pix_tuser pix_tlast}

# The peak output leaves from the gap of column C, where the peak FIFO and
# its output registers are placed. Pins beside the score-row pair sent every
# port wire up the strip east of SR1.
set peak_bottom [expr {[lindex $macro_box(cs3) 3] + $macro_halo}]
set peak_top [expr {[lindex $macro_box(cs2) 1] - $macro_halo}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $peak_bottom $peak_top] \
    -pin_names {peak_tdata[*] peak_tvalid peak_tready peak_tlast}

# The ring, the test controls, the core clock and its reset enter under the
# south end of the spine, where the ring node, BIST and the clock root sit.
# The macros of the south row stand under the bars, so a pin below one of
# them would run along the die edge to reach the logic.
set spine_lx [lindex $macro_box(lb8) 2]
set spine_ux [lindex $macro_box(lb9) 0]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$spine_lx + $macro_halo}] [expr {$spine_ux - 60}]] \
    -pin_names {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] test_mode scan_en}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$spine_ux - 50}] [expr {$spine_ux - $macro_halo}]] \
    -pin_names {core_clk core_rst_n}

# Spread the scan pins over the south edge, each chain's input beside its
# output, so that every chain can start and end in its own strip.
set pin_width 0.2
set pin_depth 0.8
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [expr {$die_ux / $scan_chains}]
    foreach {port share} {scan_in 0.4 scan_out 0.6} {
        set x [expr {(round(($chain + $share) * $strip / $track_pitch_x)) * $track_pitch_x}]
        place_pin -pin_name "${port}\[$chain\]" -layer $pin_layer_vertical -location [list $x [expr {$pin_depth / 2}]] \
            -pin_size [list $pin_width $pin_depth]
    }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

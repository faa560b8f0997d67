# Pin placement

set die_box [$block getDieArea]
set die_ux [expr {[$die_box xMax] / double($dbu)}]
set die_uy [expr {[$die_box yMax] / double($dbu)}]

# Keep every signal pin of release 1.1 on its edge and in its order along
# the edge, so that the chip's wiring to the block keeps its order too. A
# pin keeps its place where that lies in its region, and the pins of a region
# that no longer holds them all are spaced at two tracks from its centre.
source flow/pin_order.tcl
set pin_width 0.2
set pin_depth 0.8

# The pixel input enters at the gap in the middle of column A, next to pix_in.
set region(west) [list [expr {[lindex $macro_box(lb4) 3] + $macro_halo}] [expr {[lindex $macro_box(lb5) 1] - $macro_halo}]]

# The peak output leaves from the gap of column C, where the peak FIFO and
# its output registers are placed. Pins beside the score-row pair sent every
# port wire up the strip east of SR1.
set region(east) [list [expr {[lindex $macro_box(cs3) 3] + $macro_halo}] [expr {[lindex $macro_box(cs2) 1] - $macro_halo}]]

# The ring, the test controls, the core clock and its reset enter under the
# south end of the spine, and the scan pins are spread over the south edge,
# each chain's input beside its output.
set region(south) [list 0.0 $die_ux]

foreach edge {west east south} {
    set pins [lmap entry $release_pins {expr {[lindex $entry 1] eq $edge ? $entry : [continue]}}]
    lassign $region($edge) low high
    set places [lmap entry $pins {lindex $entry 2}]
    if {[tcl::mathfunc::min {*}$places] < $low || [tcl::mathfunc::max {*}$places] > $high} {
        set pitch [expr {$edge eq "south" ? 2 * $track_pitch_x : 2 * $track_pitch_y}]
        set start [expr {($low + $high - ([llength $pins] - 1) * $pitch) / 2}]
        set start [expr {round($start / ($pitch / 2)) * ($pitch / 2)}]
        set places {}
        for {set index 0} {$index < [llength $pins]} {incr index} {
            lappend places [expr {$start + $index * $pitch}]
        }
        puts "pins: $edge pins spaced at $pitch um from [format %.2f $start] um"
    }
    foreach entry $pins place $places {
        set name [lindex $entry 0]
        switch $edge {
            west {place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$pin_depth / 2}] $place] \
                      -pin_size [list $pin_depth $pin_width]}
            east {place_pin -pin_name $name -layer $pin_layer_horizontal \
                      -location [list [expr {$die_ux - $pin_depth / 2}] $place] -pin_size [list $pin_depth $pin_width]}
            south {place_pin -pin_name $name -layer $pin_layer_vertical -location [list $place [expr {$pin_depth / 2}]] \
                       -pin_size [list $pin_width $pin_depth]}
        }
    }
}

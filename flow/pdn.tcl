# Power grid

set tech [[ord::get_db] getTech]
proc dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps, joined by via stacks at every crossing
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset [expr {$strap_tm1_pitch / 4}] -spacing [expr {$strap_tm1_pitch / 2 - $strap_tm1_width}] \
    -extend_to_boundary
# The stacks are held to stack_columns cuts across, centred under the strap,
# so that the vertical tracks of Metal2 and Metal4 beside them stay free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_columns

# The macros of the north and south rows lie under the supply bars, which
# join their supply pins directly, so they get no macro grid.
set end_row_roles {}
set inner_macros {}
set north_macros {}
foreach role [lsort [array names macro_box]] {
    lassign $macro_box($role) x1 y1 x2 y2
    set pattern [string map {\\ \\\\ [ \\[ ] \\] . \\.} $macro_of_role($role)]
    if {$y1 - $core_ly < $macro_height || $core_uy - $y2 < $macro_height} {
        lappend end_row_roles $role
        if {$core_uy - $y2 < $macro_height} {
            lappend north_macros $pattern
        }
    } else {
        lappend inner_macros $pattern
    }
}
puts "power grid: macros under the bars: [join $end_row_roles {, }]"

# Metal5 bands across each other macro, joined to its Metal4 supply pins and
# to the TopMetal1 straps. The bands sit where both orientations put a VDD!
# or VDDARRAY! pin under the VDD band, and they are cut back to stubs below.
define_pdn_grid -name sram -macro -instances $inner_macros -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_grid_halo_north]
add_pdn_stripe -grid sram -layer Metal5 -width $stub_band_height -pitch $vdd_band_pitch -offset $vdd_band_offset -nets VDD
add_pdn_stripe -grid sram -layer Metal5 -width $stub_band_height -pitch [expr {2 * $macro_height}] -offset $vss_band_offset -nets VSS
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The VDD! stripes of the north row's macros cover only their lower 47 um,
# below the bars, so one VDD band there joins them to the VDD straps, which
# run on to their pads under the bars.
define_pdn_grid -name sram_north -macro -instances $north_macros -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_grid_halo_north]
add_pdn_stripe -grid sram_north -layer Metal5 -width $stub_band_height -pitch [expr {2 * $macro_height}] \
    -offset $vdd_band_offset -nets VDD
add_pdn_connect -grid sram_north -layers {Metal4 Metal5}
add_pdn_connect -grid sram_north -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# macro keep-out boxes, in um
set keepouts {}
foreach role [array names macro_box] {
    lassign $macro_box($role) x1 y1 x2 y2
    lappend keepouts [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
        [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
}

# bar rows from each edge inwards: outer bar, inner bar, then the landing
# pads of the outer net's straps
set outer_south [list $edge_clearance [expr {$edge_clearance + $south_bar_width}]]
set inner_south [list [expr {[lindex $outer_south 1] + $bar_spacing}] [expr {[lindex $outer_south 1] + $bar_spacing + $south_bar_width}]]
set pad_south [list [expr {[lindex $inner_south 1] + $bar_spacing}] [expr {[lindex $inner_south 1] + $bar_spacing + $pad_height}]]
set outer_north [list [expr {$die_uy - $edge_clearance - $north_bar_width}] [expr {$die_uy - $edge_clearance}]]
set inner_north [list [expr {[lindex $outer_north 0] - $bar_spacing - $north_bar_width}] [expr {[lindex $outer_north 0] - $bar_spacing}]]
set pad_north [list [expr {[lindex $inner_north 0] - $bar_spacing - $pad_height}] [expr {[lindex $inner_north 0] - $bar_spacing}]]

# Metal5 straps over the cells
# Each strap lies over a rail of its own net, so it joins the rail and the
# TopMetal1 strap in every via stack that it crosses. Macros cut it, 2 um
# clear of their halo, where the macro stubs may end, and it stays clear of
# the bar rows, where the underpasses take Metal5.
set metal5 [$tech findLayer Metal5]
set straps5 0
set bar_clearance 2.0
foreach {net first} [list VDD $row_height VSS [expr {6 * $row_height}]] {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    for {set y [expr {$core_ly + $first}]} {$y < $core_uy} {set y [expr {$y + $strap5_pitch}]} {
        set y1 [expr {$y - $strap5_width / 2}]
        set y2 [expr {$y + $strap5_width / 2}]
        if {$y1 < [lindex $pad_south 1] + $bar_clearance || $y2 > [lindex $pad_north 0] - $bar_clearance} {
            continue
        }
        set cuts {}
        foreach box $keepouts {
            lassign $box bx1 by1 bx2 by2
            if {$by1 < $y2 && $by2 > $y1} {
                lappend cuts [list $bx1 $bx2]
            }
        }
        set x $core_lx
        foreach cut [lsort -real -index 0 $cuts] {
            lassign $cut cx1 cx2
            if {$cx1 - $bar_clearance - $x > $strap_tm1_pitch / 2} {
                odb::dbSBox_create $wire $metal5 [dbu $x] [dbu $y1] [dbu [expr {$cx1 - $bar_clearance}]] [dbu $y2] STRIPE
                incr straps5
            }
            set x [expr {max($x, $cx2 + $bar_clearance)}]
        }
        if {$core_ux - $x > $strap_tm1_pitch / 2} {
            odb::dbSBox_create $wire $metal5 [dbu $x] [dbu $y1] [dbu $core_ux] [dbu $y2] STRIPE
            incr straps5
        }
    }
}
puts "power grid: $straps5 Metal5 straps over the cells"

# Cut the macro bands back to stubs. A stub spans a TopMetal1 via and the
# nearest Via4 onto a supply pin of the same net, and the other Via4 go, so
# that Metal5 over the macros stays free for the signals that cross them.
proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set stubs 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        set bands {}
        set lower {}
        set upper {}
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set entry [list $box [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                switch [via_layers $box] {
                    {Metal4 Metal5} { lappend lower $entry }
                    {Metal5 TopMetal1} { lappend upper $entry }
                }
            } elseif {[[$box getTechLayer] getName] eq "Metal5" && [$box getWireShapeType] ne "NONE"} {
                set inside 0
                foreach role [array names macro_box] {
                    lassign $macro_box($role) x1 y1 x2 y2
                    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {$cx > [dbu $x1] && $cx < [dbu $x2] && [$box yMin] >= [dbu $y1] && [$box yMax] <= [dbu $y2]} {
                        set inside 1
                    }
                }
                if {$inside} {
                    lappend bands $box
                }
            }
        }
        foreach band $bands {
            set by1 [$band yMin]
            set by2 [$band yMax]
            set bx1 [$band xMin]
            set bx2 [$band xMax]
            set pin_vias {}
            set strap_vias {}
            foreach group {lower upper} {
                foreach entry [set $group] {
                    lassign $entry via cx cy
                    if {$cy > $by1 && $cy < $by2 && $cx > $bx1 && $cx < $bx2} {
                        if {$group eq "lower"} {
                            lappend pin_vias [list $via $cx]
                        } else {
                            lappend strap_vias [list $via $cx]
                        }
                    }
                }
            }
            set kept {}
            set spans {}
            foreach entry $strap_vias {
                lassign $entry via cx
                set nearest ""
                foreach candidate $pin_vias {
                    lassign $candidate pin_via pin_x
                    if {$nearest eq "" || abs($pin_x - $cx) < abs([lindex $nearest 1] - $cx)} {
                        set nearest $candidate
                    }
                }
                if {$nearest eq ""} {
                    odb::dbSBox_destroy $via
                    continue
                }
                set pin_via [lindex $nearest 0]
                lappend kept $pin_via
                lappend spans [list [expr {min([$via xMin], [$pin_via xMin])}] [expr {max([$via xMax], [$pin_via xMax])}]]
            }
            odb::dbSBox_destroy $band
            foreach span $spans {
                lassign $span x1 x2
                odb::dbSBox_create $wire $metal5 [expr {max($x1, $bx1)}] $by1 [expr {min($x2, $bx2)}] $by2 STRIPE
                incr stubs
            }
            foreach entry $pin_vias {
                set via [lindex $entry 0]
                if {$via ni $kept} {
                    odb::dbSBox_destroy $via
                }
            }
        }
    }
}
puts "power grid: $stubs Metal5 stubs over the macros"

# Supply bars, underpasses and taps

set topmetal1 [$tech findLayer TopMetal1]
set metal4 [$tech findLayer Metal4]

# take the cut size, pitch and enclosures of the Via4 and TopVia1 arrays
# from the technology LEF's generate rules
foreach rule [$tech getViaGenerateRules] {
    set layers {}
    set enclosure 0.0
    for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
        set layer_rule [$rule getViaLayerRule $i]
        lappend layers [[$layer_rule getLayer] getName]
        if {[$layer_rule hasEnclosure]} {
            set enclosure [expr {max($enclosure, [tcl::mathfunc::max {*}[$layer_rule getEnclosure]] / double($dbu))}]
        }
        if {[$layer_rule hasRect]} {
            set cut_layer [$layer_rule getLayer]
            set cut [expr {[[$layer_rule getRect] dx] / double($dbu)}]
            set cut_pitch [expr {[lindex [$layer_rule getSpacing] 0] / double($dbu)}]
        }
    }
    foreach {bottom top} {Metal4 Metal5 Metal5 TopMetal1} {
        if {[lsort $layers] eq [lsort [list $bottom $top [$cut_layer getName]]]} {
            set via_rules($bottom) [list $rule $cut_layer $cut $cut_pitch $enclosure $top]
        }
    }
}
foreach bottom {Metal4 Metal5} {
    if {![info exists via_rules($bottom)]} {
        error "the technology LEF has no via rule above $bottom"
    }
}

# Round to twice the manufacturing grid, in database units, so that the
# cuts of an array centred there stay on the grid.
set grid 0.01
proc on_grid {microns} {
    global grid dbu
    return [expr {round($microns / $grid) * round($grid * $dbu)}]
}

# Fill a box with a via array from the given layer up.
proc place_via_array {wire bottom x1 y1 x2 y2} {
    global block tech via_rules grid
    lassign $via_rules($bottom) rule cut_layer cut cut_pitch enclosure top
    set columns [expr {int(floor(($x2 - $x1 - 2 * $enclosure - $cut - $grid) / $cut_pitch)) + 1}]
    set rows [expr {int(floor(($y2 - $y1 - 2 * $enclosure - $cut - $grid) / $cut_pitch)) + 1}]
    if {$columns < 1 || $rows < 1} {
        return 0
    }
    set name "[string tolower [$cut_layer getName]]_${columns}x${rows}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule $rule
        set params [odb::dbViaParams]
        $params setBottomLayer [$tech findLayer $bottom]
        $params setCutLayer $cut_layer
        $params setTopLayer [$tech findLayer $top]
        $params setXCutSize [dbu $cut]
        $params setYCutSize [dbu $cut]
        $params setXCutSpacing [dbu [expr {$cut_pitch - $cut}]]
        $params setYCutSpacing [dbu [expr {$cut_pitch - $cut}]]
        foreach side {XBottom YBottom XTop YTop} {
            $params set${side}Enclosure [dbu $enclosure]
        }
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        $via setViaParams $params
    }
    odb::dbSBox_create $wire $via [on_grid [expr {($x1 + $x2) / 2}]] [on_grid [expr {($y1 + $y2) / 2}]] STRIPE
    return [expr {$columns * $rows}]
}

# The bars lie over the macros of the north and south rows and over the
# ends of the channels between them. Below them the grid is as in the rest
# of the core.
set south_row_top 0.0
set north_row_bottom $die_uy
foreach role $end_row_roles {
    lassign $macro_box($role) x1 y1 x2 y2
    if {$y1 - $core_ly < $macro_height} {
        set south_row_top [expr {max($south_row_top, $y2)}]
    } else {
        set north_row_bottom [expr {min($north_row_bottom, $y1)}]
    }
}
if {[lindex $pad_south 1] > $south_row_top || [lindex $pad_north 0] < $north_row_bottom} {
    error "the bars reach past the macro rows at the north and south ends"
}
set south_inner_net [expr {$south_outer_net eq "VDD" ? "VSS" : "VDD"}]
set north_inner_net [expr {$north_outer_net eq "VDD" ? "VSS" : "VDD"}]

# Give a bar's fingers. Each bar is split into fingers no wider than
# bar_finger_max, so that no part of it is wider than the kit allows without
# a slit.
proc bar_fingers {range} {
    global bar_finger_max bar_slit
    lassign $range bar_y1 bar_y2
    set count [expr {int(ceil(($bar_y2 - $bar_y1 + $bar_slit) / ($bar_finger_max + $bar_slit)))}]
    set finger [expr {($bar_y2 - $bar_y1 - ($count - 1) * $bar_slit) / $count}]
    set fingers {}
    for {set i 0} {$i < $count} {incr i} {
        set fy1 [expr {$bar_y1 + $i * ($finger + $bar_slit)}]
        lappend fingers [list $fy1 [expr {$fy1 + $finger}]]
    }
    return $fingers
}

# collect the TopMetal1 straps, and their spans, which outlive the boxes
set straps {}
set strap_spans {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $topmetal1} continue
            if {[$box getDY] > [$box getDX] && [$box getDY] > [dbu [expr {$die_uy / 2}]]} {
                lappend straps [list $net $wire $box]
                lappend strap_spans [list $net [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
}

# Cut the straps back to the bars. A strap of the inner net runs into its
# bar. A strap of the outer net stops short of the inner bar, widens into a
# pad, and reaches the outer bar on slotted Metal5 under the inner bar.
foreach strap $straps {
    lassign $strap net wire box
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set bottom [lindex [expr {$net eq $south_outer_net ? $pad_south : $inner_south}] 0]
    set top [lindex [expr {$net eq $north_outer_net ? $pad_north : $inner_north}] 1]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $topmetal1 [dbu $x1] [dbu $bottom] [dbu $x2] [dbu $top] STRIPE
}

# Take out the TopVia1 cuts where a strap was cut back, since the other net's
# bar now lies above them, and those of the outer net where the underpass
# arrays replace them. The stacks below stay: those of the outer net meet the underpass slots, and
# those of the inner net are joined to their bar by a Metal5 piece along the
# strap.
set stack_margin 1.0
proc cut_back {net y} {
    global south_outer_net north_outer_net inner_south inner_north outer_south outer_north pad_south pad_north
    global pad_height stack_margin
    if {$net eq $north_outer_net} {
        if {$y > [lindex $pad_north 0] - $stack_margin && $y < [lindex $outer_north 0] + $pad_height + $stack_margin} {
            return [list north slot]
        }
    } elseif {$y > [lindex $inner_north 1]} {
        return [list north beyond]
    }
    if {$net eq $south_outer_net} {
        if {$y < [lindex $pad_south 1] + $stack_margin && $y > [lindex $outer_south 1] - $pad_height - $stack_margin} {
            return [list south slot]
        }
    } elseif {$y < [lindex $inner_south 0]} {
        return [list south beyond]
    }
    return ""
}
set cuts_removed 0
foreach net {VDD VSS} {
    set remnants($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set xc [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set yc [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set where [cut_back $net $yc]
            if {$where eq ""} continue
            lassign $where edge
            switch [lindex [via_layers $box] 1] {
                TopMetal1 {
                    odb::dbSBox_destroy $box
                    incr cuts_removed
                }
                Metal5 {
                    lappend remnants($net) [list $edge $xc [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                }
            }
        }
    }
}
puts "power grid: $cuts_removed TopVia1 arrays taken out under the bars"

# join the inner net's stacks beyond its bar to that bar
set pieces 0
foreach edge {north south} {
    set net [set ${edge}_inner_net]
    lassign [set inner_$edge] bar1 bar2
    foreach span $strap_spans {
        lassign $span strap_net sx1 sx2
        if {$strap_net ne $net} continue
        set reach ""
        foreach remnant $remnants($net) {
            lassign $remnant remnant_edge xc ry1 ry2
            if {$remnant_edge ne $edge || $xc < $sx1 || $xc > $sx2} continue
            if {$edge eq "north"} {
                set reach [expr {$reach eq "" ? $ry2 : max($reach, $ry2)}]
            } else {
                set reach [expr {$reach eq "" ? $ry1 : min($reach, $ry1)}]
            }
        }
        if {$reach eq ""} continue
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        if {$edge eq "north"} {
            odb::dbSBox_create $wire $metal5 [dbu $sx1] [dbu $bar1] [dbu $sx2] [dbu $reach] STRIPE
        } else {
            odb::dbSBox_create $wire $metal5 [dbu $sx1] [dbu $reach] [dbu $sx2] [dbu $bar2] STRIPE
        }
        set landed 0
        foreach strap_wire [[$block findNet $net] getSWires] {
            foreach box [$strap_wire getWires] {
                if {![$box isVia] || [lindex [via_layers $box] 1] ne "TopMetal1"} continue
                set xc [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set yc [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {$xc > $sx1 && $xc < $sx2 && $yc > $bar1 && $yc < $bar2} {
                    incr landed
                }
            }
        }
        if {!$landed} {
            error [format "the %s strap at x = %.2f um has no stack under its %s bar" $net $sx1 $edge]
        }
        incr pieces
    }
}
puts "power grid: $pieces Metal5 pieces join the inner net's stacks to its bars"

# underpasses of the outer net's straps
set outer_straps 0
foreach span $strap_spans {
    if {[lindex $span 0] eq $south_outer_net} {
        incr outer_straps
    }
}
set underpass [expr {max($strap_tm1_width, $underpass_total / $outer_straps)}]
# An odd count puts a slot on the strap's centre line, over the stacks.
set slots [expr {int(ceil($underpass / $underpass_slot_width)) | 1}]
set underpass_span [expr {$slots * $underpass_slot_width + ($slots - 1) * $underpass_slot_gap}]
set underpass_metal(south) 0.0
set underpass_metal(north) 0.0
set underpass_x(south) {}
set underpass_x(north) {}
foreach span $strap_spans {
    lassign $span net x1 x2
    set xc [expr {($x1 + $x2) / 2}]
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach edge {south north} {
        if {$net ne [set ${edge}_outer_net]} continue
        lassign [set pad_$edge] pad1 pad2
        lassign [set outer_$edge] bar1 bar2
        set px1 [expr {$xc - $underpass_span / 2}]
        set px2 [expr {$xc + $underpass_span / 2}]
        lappend underpass_x($edge) [list $px1 $px2]
        odb::dbSBox_create $wire $topmetal1 [dbu $px1] [dbu $pad1] [dbu $px2] [dbu $pad2] STRIPE
        if {$edge eq "south"} {
            set via_bar [list [expr {$bar2 - $pad_height}] $bar2]
            set slot_y [list [expr {$bar2 - $pad_height}] $pad2]
        } else {
            set via_bar [list $bar1 [expr {$bar1 + $pad_height}]]
            set slot_y [list $pad1 [expr {$bar1 + $pad_height}]]
        }
        for {set slot 0} {$slot < $slots} {incr slot} {
            set sx1 [expr {$px1 + $slot * ($underpass_slot_width + $underpass_slot_gap)}]
            set sx2 [expr {$sx1 + $underpass_slot_width}]
            odb::dbSBox_create $wire $metal5 [dbu $sx1] [dbu [lindex $slot_y 0]] [dbu $sx2] [dbu [lindex $slot_y 1]] STRIPE
            place_via_array $wire Metal5 $sx1 $pad1 $sx2 $pad2
            place_via_array $wire Metal5 $sx1 [lindex $via_bar 0] $sx2 [lindex $via_bar 1]
            set underpass_metal($edge) [expr {$underpass_metal($edge) + $underpass_slot_width}]
        }
    }
}
puts [format "power grid: %d TopMetal1 straps, underpasses %.0f um south and %.0f um north" \
    [llength $straps] $underpass_metal(south) $underpass_metal(north)]

# The outer net's stacks under the inner bar must land on an underpass slot.
foreach edge {north south} {
    set net [set ${edge}_outer_net]
    foreach remnant $remnants($net) {
        lassign $remnant remnant_edge xc ry1 ry2
        if {$remnant_edge ne $edge} continue
        if {$edge eq "north" && $ry1 < [lindex $pad_north 0]} continue
        if {$edge eq "south" && $ry2 > [lindex $pad_south 1]} continue
        set landed 0
        foreach span $underpass_x($edge) {
            if {$xc > [lindex $span 0] && $xc < [lindex $span 1]} {
                set landed 1
            }
        }
        if {!$landed} {
            error [format "a %s stack at x = %.2f um under the %s bars meets no underpass" $net $xc $edge]
        }
    }
}

# Join the supply pins of the macros under the bars to the bar of their net.
# Each Metal4 stripe gets a Metal5 pad in every finger that it crosses, with
# Via4 below and TopVia1 above. Pads keep clear of the underpass slots, which
# run through the inner bar and into the outer one.
set pin_nets {VDD! VDD VDDARRAY! VDD VSS! VSS}
set pin_pads 0
set pad_clearance 2.0
set finger_margin 1.0
set macro_pad_height 6.0
foreach role $end_row_roles {
    lassign $macro_box($role) mx1 my1 mx2 my2
    set edge [expr {$my1 - $core_ly < $macro_height ? "south" : "north"}]
    set mirrored [expr {$macro_orient($role) in {MX FS}}]
    set inst [$block findInst $macro_of_role($role)]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {![dict exists $pin_nets [$mterm getName]]} continue
        set net [dict get $pin_nets [$mterm getName]]
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        set range [expr {$net eq [set ${edge}_outer_net] ? [set outer_$edge] : [set inner_$edge]}]
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] ne $metal4} continue
                set px1 [expr {$mx1 + [$geometry xMin] / double($dbu)}]
                set px2 [expr {$mx1 + [$geometry xMax] / double($dbu)}]
                if {$mirrored} {
                    set py1 [expr {$my2 - [$geometry yMax] / double($dbu)}]
                    set py2 [expr {$my2 - [$geometry yMin] / double($dbu)}]
                } else {
                    set py1 [expr {$my1 + [$geometry yMin] / double($dbu)}]
                    set py2 [expr {$my1 + [$geometry yMax] / double($dbu)}]
                }
                set blocked 0
                foreach span $underpass_x($edge) {
                    if {$px2 + $pad_clearance > [lindex $span 0] && $px1 - $pad_clearance < [lindex $span 1]} {
                        set blocked 1
                    }
                }
                if {$blocked} continue
                foreach finger [bar_fingers $range] {
                    set fy1 [expr {max($py1, [lindex $finger 0] + $finger_margin)}]
                    set fy2 [expr {min($py2, [lindex $finger 1] - $finger_margin)}]
                    if {$fy2 - $fy1 < $macro_pad_height} continue
                    set y1 [expr {round(($fy1 + $fy2 - $macro_pad_height) / 2 / $grid) * $grid}]
                    set y2 [expr {$y1 + $macro_pad_height}]
                    odb::dbSBox_create $wire $metal5 [dbu $px1] [dbu $y1] [dbu $px2] [dbu $y2] STRIPE
                    place_via_array $wire Metal4 $px1 $y1 $px2 $y2
                    place_via_array $wire Metal5 $px1 $y1 $px2 $y2
                    incr pin_pads
                }
            }
        }
    }
}
puts "power grid: $pin_pads Metal5 pads join the supply pins of [llength $end_row_roles] macros to the bars"

# Bars. Bridges across the slits stand midway between neighbouring straps,
# where no strap widens them, and under each tap, so that a tap's landing is
# solid metal.
set strap_centres {}
foreach span $strap_spans {
    lappend strap_centres [expr {([lindex $span 1] + [lindex $span 2]) / 2}]
}
set strap_centres [lsort -real -unique $strap_centres]
set bridge_centres {}
foreach left [lrange $strap_centres 0 end-1] right [lrange $strap_centres 1 end] {
    lappend bridge_centres [expr {round(($left + $right) / 2 / $site_width) * $site_width}]
}
set bar_bridges 0
foreach {net range edge} [list $south_outer_net $outer_south south $south_inner_net $inner_south south \
                              $north_outer_net $outer_north north $north_inner_net $inner_north north] {
    lassign $range bar_y1 bar_y2
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set fingers [bar_fingers $range]
    foreach finger $fingers {
        odb::dbSBox_create $wire $topmetal1 [dbu $edge_clearance] [dbu [lindex $finger 0]] \
            [dbu [expr {$die_ux - $edge_clearance}]] [dbu [lindex $finger 1]] STRIPE
    }
    if {[llength $fingers] == 1} continue
    # Metal that crosses the slits: the tap landings, the straps of this
    # bar's net, whose stacks reach the bar from the rows below wherever
    # cells are placed under it, and the bridges. Landings and straps closer than
    # bar_bridge_merge are joined, so that no notch narrower than the metal
    # spacing is left; a bridge that would come that close is left out.
    set crossings {}
    foreach share [set ${edge}_taps] {
        set xc [expr {round($share * $die_ux / $site_width) * $site_width}]
        lappend crossings [list [expr {$xc - $tap_width / 2}] [expr {$xc + $tap_width / 2}]]
    }
    foreach span $strap_spans {
        lassign $span strap_net sx1 sx2
        if {$strap_net eq $net} {
            lappend crossings [list $sx1 $sx2]
        }
    }
    set merged {}
    foreach crossing [lsort -real -index 0 $crossings] {
        if {[llength $merged] && [lindex $crossing 0] - [lindex $merged end 1] < $bar_bridge_merge} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $crossing 1])}]
        } else {
            lappend merged $crossing
        }
    }
    foreach xc $bridge_centres {
        set bx1 [expr {$xc - $bar_bridge_width / 2}]
        set bx2 [expr {$xc + $bar_bridge_width / 2}]
        set clear 1
        foreach crossing $merged {
            if {$bx1 - [lindex $crossing 1] < $bar_bridge_merge && [lindex $crossing 0] - $bx2 < $bar_bridge_merge} {
                set clear 0
            }
        }
        if {$clear} {
            lappend merged [list $bx1 $bx2]
        }
    }
    foreach crossing $merged {
        lassign $crossing bx1 bx2
        if {$bx2 - $bx1 > $bar_finger_max} {
            error [format "a bridge of %.2f um at x = %.2f um is wider than %.1f um" [expr {$bx2 - $bx1}] $bx1 $bar_finger_max]
        }
        odb::dbSBox_create $wire $topmetal1 [dbu $bx1] [dbu $bar_y1] [dbu $bx2] [dbu $bar_y2] STRIPE
        incr bar_bridges
    }
}
puts [format "power grid: bars in fingers of at most %.1f um, %d bridges" $bar_finger_max $bar_bridges]

# Taps: each net enters through five TopMetal1 landings on its own bars,
# three on the north edge and two on the south edge.
set taps_file [open $out/taps.txt w]
foreach net {VDD VSS} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    foreach edge {north south} {
        set range [expr {$net eq [set ${edge}_outer_net] ? [set outer_$edge] : [set inner_$edge]}]
        foreach share [set ${edge}_taps] {
            set xc [expr {round($share * $die_ux / $site_width) * $site_width}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $topmetal1 [dbu [expr {$xc - $tap_width / 2}]] [dbu [lindex $range 0]] \
                [dbu [expr {$xc + $tap_width / 2}]] [dbu [lindex $range 1]]
            $pin setPlacementStatus FIRM
            set yc [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
            puts $taps_file [format "%s TopMetal1 %.2f %.2f" $net $xc $yc]
        }
    }
}
close $taps_file
puts "power grid: taps written to $out/taps.txt"

# Edge bars, underpasses and taps

set topmetal1 [$tech findLayer TopMetal1]
set topvia1 [$tech findLayer TopVia1]
set edge_clearance 1.0
set pad_height 8.0

# take the cut size, pitch and enclosures of the TopVia1 arrays from the
# technology LEF's generate rule
foreach rule [$tech getViaGenerateRules] {
    set layers {}
    for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
        set layer_rule [$rule getViaLayerRule $i]
        set name [[$layer_rule getLayer] getName]
        lappend layers $name
        if {[$layer_rule hasEnclosure]} {
            set enclosure($name) [expr {[tcl::mathfunc::max {*}[$layer_rule getEnclosure]] / double($dbu)}]
        }
        if {[$layer_rule hasRect]} {
            set cut [expr {[[$layer_rule getRect] dx] / double($dbu)}]
            set cut_pitch [expr {[lindex [$layer_rule getSpacing] 0] / double($dbu)}]
        }
    }
    if {[lsort $layers] eq {Metal5 TopMetal1 TopVia1}} {
        set via_rule $rule
        break
    }
}
set enclosure_bottom $enclosure(Metal5)
set enclosure_top $enclosure(TopMetal1)

# bar rows from each edge inwards: outer bar, inner bar, then the landing
# pads of the outer net's straps
set outer_south [list $edge_clearance [expr {$edge_clearance + $south_bar_width}]]
set inner_south [list [expr {[lindex $outer_south 1] + $bar_spacing}] [expr {[lindex $outer_south 1] + $bar_spacing + $south_bar_width}]]
set pad_south [list [expr {[lindex $inner_south 1] + $bar_spacing}] [expr {[lindex $inner_south 1] + $bar_spacing + $pad_height}]]
set outer_north [list [expr {$die_uy - $edge_clearance - $north_bar_width}] [expr {$die_uy - $edge_clearance}]]
set inner_north [list [expr {[lindex $outer_north 0] - $bar_spacing - $north_bar_width}] [expr {[lindex $outer_north 0] - $bar_spacing}]]
set pad_north [list [expr {[lindex $inner_north 0] - $bar_spacing - $pad_height}] [expr {[lindex $inner_north 0] - $bar_spacing}]]
if {[lindex $pad_south 1] > $core_ly || [lindex $pad_north 0] < $core_uy} {
    error "the edge bars do not fit between the core and the die edge"
}
set south_inner_net [expr {$south_outer_net eq "VDD" ? "VSS" : "VDD"}]
set north_inner_net [expr {$north_outer_net eq "VDD" ? "VSS" : "VDD"}]

# Fill the overlap of Metal5 and TopMetal1 in a box with TopVia1 cuts.
proc place_via_array {wire x1 y1 x2 y2} {
    global block tech via_rule topvia1 cut cut_pitch enclosure_top enclosure_bottom
    set columns [expr {int(floor(($x2 - $x1 - 2 * $enclosure_top - $cut) / $cut_pitch)) + 1}]
    set rows [expr {int(floor(($y2 - $y1 - 2 * $enclosure_top - $cut) / $cut_pitch)) + 1}]
    set name "topvia1_${columns}x${rows}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule $via_rule
        set params [odb::dbViaParams]
        $params setBottomLayer [$tech findLayer Metal5]
        $params setCutLayer $topvia1
        $params setTopLayer [$tech findLayer TopMetal1]
        $params setXCutSize [dbu $cut]
        $params setYCutSize [dbu $cut]
        $params setXCutSpacing [dbu [expr {$cut_pitch - $cut}]]
        $params setYCutSpacing [dbu [expr {$cut_pitch - $cut}]]
        $params setXBottomEnclosure [dbu $enclosure_bottom]
        $params setYBottomEnclosure [dbu $enclosure_bottom]
        $params setXTopEnclosure [dbu $enclosure_top]
        $params setYTopEnclosure [dbu $enclosure_top]
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        $via setViaParams $params
    }
    odb::dbSBox_create $wire $via [dbu [expr {($x1 + $x2) / 2}]] [dbu [expr {($y1 + $y2) / 2}]] STRIPE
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

# Join each strap to the bars. A strap of the inner net runs into its bar.
# A strap of the outer net stops short of the inner bar, widens into a pad,
# and reaches the outer bar on slotted Metal5 under the inner bar.
set outer_straps 0
foreach strap $straps {
    if {[lindex $strap 0] eq $south_outer_net} {
        incr outer_straps
    }
}
set underpass [expr {max($strap_tm1_width, $underpass_total / $outer_straps)}]
set slots [expr {int(ceil($underpass / $underpass_slot_width))}]
set underpass_span [expr {$slots * $underpass_slot_width + ($slots - 1) * $underpass_slot_gap}]
set underpass_metal(south) 0.0
set underpass_metal(north) 0.0
set metal5 [$tech findLayer Metal5]
foreach strap $straps {
    lassign $strap net wire box
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set xc [expr {($x1 + $x2) / 2}]
    if {$net eq $south_outer_net} {
        set bottom [lindex $pad_south 0]
    } else {
        set bottom [lindex $inner_south 0]
    }
    if {$net eq $north_outer_net} {
        set top [lindex $pad_north 1]
    } else {
        set top [lindex $inner_north 1]
    }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $topmetal1 [dbu $x1] [dbu $bottom] [dbu $x2] [dbu $top] STRIPE

    foreach edge {south north} {
        set outer_net [set ${edge}_outer_net]
        if {$net ne $outer_net} continue
        lassign [set pad_$edge] pad1 pad2
        lassign [set outer_$edge] bar1 bar2
        set px1 [expr {$xc - $underpass_span / 2}]
        set px2 [expr {$xc + $underpass_span / 2}]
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
            place_via_array $wire $sx1 $pad1 $sx2 $pad2
            place_via_array $wire $sx1 [lindex $via_bar 0] $sx2 [lindex $via_bar 1]
            set underpass_metal($edge) [expr {$underpass_metal($edge) + $underpass_slot_width}]
        }
    }
}
puts [format "power grid: %d TopMetal1 straps, underpasses %.0f um south and %.0f um north" \
    [llength $straps] $underpass_metal(south) $underpass_metal(north)]

# Bars. Each bar is split into fingers no wider than bar_finger_max, so that
# no part of it is wider than the kit allows without a slit. Bridges across
# the slits stand midway between neighbouring straps, where no strap widens
# them, and under each tap, so that a tap's landing is solid metal.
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
    set fingers [expr {int(ceil(($bar_y2 - $bar_y1 + $bar_slit) / ($bar_finger_max + $bar_slit)))}]
    set finger [expr {($bar_y2 - $bar_y1 - ($fingers - 1) * $bar_slit) / $fingers}]
    for {set i 0} {$i < $fingers} {incr i} {
        set fy1 [expr {$bar_y1 + $i * ($finger + $bar_slit)}]
        odb::dbSBox_create $wire $topmetal1 [dbu $edge_clearance] [dbu $fy1] \
            [dbu [expr {$die_ux - $edge_clearance}]] [dbu [expr {$fy1 + $finger}]] STRIPE
    }
    if {$fingers == 1} continue
    # Metal that crosses the slits: the tap landings, the straps that run
    # through this bar, and the bridges. Landings and straps closer than
    # bar_bridge_merge are joined, so that no notch narrower than the metal
    # spacing is left; a bridge that would come that close is left out.
    set pieces {}
    foreach share [set ${edge}_taps] {
        set xc [expr {round($share * $die_ux / $site_width) * $site_width}]
        lappend pieces [list [expr {$xc - $tap_width / 2}] [expr {$xc + $tap_width / 2}]]
    }
    foreach span $strap_spans {
        lassign $span strap_net sx1 sx2
        if {$strap_net eq $net && $net ne [set ${edge}_outer_net]} {
            lappend pieces [list $sx1 $sx2]
        }
    }
    set merged {}
    foreach piece [lsort -real -index 0 $pieces] {
        if {[llength $merged] && [lindex $piece 0] - [lindex $merged end 1] < $bar_bridge_merge} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $piece 1])}]
        } else {
            lappend merged $piece
        }
    }
    foreach xc $bridge_centres {
        set bx1 [expr {$xc - $bar_bridge_width / 2}]
        set bx2 [expr {$xc + $bar_bridge_width / 2}]
        set clear 1
        foreach piece $merged {
            if {$bx1 - [lindex $piece 1] < $bar_bridge_merge && [lindex $piece 0] - $bx2 < $bar_bridge_merge} {
                set clear 0
            }
        }
        if {$clear} {
            lappend merged [list $bx1 $bx2]
        }
    }
    foreach piece $merged {
        lassign $piece bx1 bx2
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

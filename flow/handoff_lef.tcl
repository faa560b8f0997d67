# LEF abstract of the block

set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)

read_db $::env(FINAL_DIR)/$design.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Keep the pins and their antenna figures from the tool's abstract, and
# draw the obstructions anew. The tool covers every used layer over the
# whole die, the tap landings included, where the chip must land its vias.
set raw $out/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set lines [split [read $file] "\n"]
close $file
set obstructions [lsearch -exact $lines "  OBS"]
set macro [lsearch -exact $lines "MACRO $design"]
if {$obstructions < 0 || $macro < 0} {
    error "$raw has no MACRO $design or no OBS section"
}

# Convert database units to microns without trailing zeros.
proc microns {value} {
    global dbu
    set text [format "%.4f" [expr {double($value) / $dbu}]]
    return [string trimright [string trimright $text 0] .]
}

# Cover a rectangle, less a list of holes, with rectangles: cut it into
# slabs at every hole edge, and join slabs that continue one another.
proc slabs {x1 y1 x2 y2 holes} {
    set ys [list $y1 $y2]
    foreach hole $holes {
        lassign $hole hx1 hy1 hx2 hy2
        lappend ys [expr {max($y1, min($y2, $hy1))}] [expr {max($y1, min($y2, $hy2))}]
    }
    set ys [lsort -integer -unique $ys]
    set open {}
    set rects {}
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
        set cuts {}
        foreach hole $holes {
            lassign $hole hx1 hy1 hx2 hy2
            if {$hy1 <= $ya && $hy2 >= $yb && $hx2 > $x1 && $hx1 < $x2} {
                lappend cuts [list [expr {max($x1, $hx1)}] [expr {min($x2, $hx2)}]]
            }
        }
        set spans {}
        set x $x1
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cx1 cx2
            if {$cx1 > $x} {
                lappend spans [list $x $cx1]
            }
            set x [expr {max($x, $cx2)}]
        }
        if {$x < $x2} {
            lappend spans [list $x $x2]
        }
        set next {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
                dict unset open $span
            } else {
                dict set next $span $ya
            }
        }
        dict for {span start} $open {
            lappend rects [list [lindex $span 0] $start [lindex $span 1] $ya]
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] [lindex $ys end]]
    }
    return $rects
}

# Cut in rows and in columns, and keep the cover with fewer rectangles:
# rows suit pins on the south and north edges, columns those on the west
# and east edges.
proc cover {x1 y1 x2 y2 holes} {
    set rows [slabs $x1 $y1 $x2 $y2 $holes]
    set turned [lmap hole $holes {lassign $hole hx1 hy1 hx2 hy2; list $hy1 $hx1 $hy2 $hx2}]
    set columns [lmap rect [slabs $y1 $x1 $y2 $x2 $turned] {lassign $rect ry1 rx1 ry2 rx2; list $rx1 $ry1 $rx2 $ry2}]
    set rects [expr {[llength $columns] < [llength $rows] ? $columns : $rows}]
    return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

# Collect the holes. A signal pin keeps its layer's spacing clear around it,
# so that the chip's wire can reach it; a tap landing is left open exactly,
# because the chip draws only TopVia2 and TopMetal2 on it.
set holes {}
set top_level 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set margin [expr {$supply ? 0 : [$layer getSpacing]}]
            dict lappend holes [$layer getName] [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            if {$supply} {
                set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            }
        }
    }
}
if {$top_level == 0} {
    error "the block has no supply pins"
}

# Obstruct every routing layer up to that of the taps. The layers above
# are the chip's.
set text {}
lappend text "# Assabet-NCC abstract, written by flow/handoff_lef.tcl (make handoff) from the final layout"
foreach line [lrange $lines 0 [expr {$obstructions - 1}]] {
    if {[string match "#*" $line]} continue
    lappend text $line
}
lappend text "  OBS"
set obstructed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set name [$layer getName]
    lappend obstructed $name
    lappend text "    LAYER $name ;"
    set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    foreach rect [cover [$die xMin] [$die yMin] [$die xMax] [$die yMax] $layer_holes] {
        lassign $rect x1 y1 x2 y2
        lappend text [format "     RECT  %s %s %s %s ;" [microns [expr {$x1 - [$die xMin]}]] \
            [microns [expr {$y1 - [$die yMin]}]] [microns [expr {$x2 - [$die xMin]}]] [microns [expr {$y2 - [$die yMin]}]]]
    }
}
lappend text "  END" "END $design" "END LIBRARY" ""
set file [open $out/$design.lef w]
puts -nonewline $file [join $text "\n"]
close $file
file delete $raw
puts "handoff: abstract written to $out/$design.lef, obstructions on [join $obstructed {, }]"

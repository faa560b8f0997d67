# Macro corner blockages

# core edges
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box cx1 cy1 cx2 cy2

# Keep cells out of each macro corner where a channel meets a band of cells.
# Nets between the bands above and below a macro turn round the corner, and
# the cells beside it left too few vertical tracks there.
set reach [expr {$macro_halo + $corner_blockage_size}]
set corner_blockages 0
set blocked_regions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    # sides that face a channel, and ends that face a band of cells
    set sides {}
    if {$x1 - $cx1 > $reach} { lappend sides west }
    if {$cx2 - $x2 > $reach} { lappend sides east }
    set ends {}
    if {$y1 - $cy1 > $reach} { lappend ends south }
    if {$cy2 - $y2 > $reach} { lappend ends north }
    foreach side $sides {
        foreach end $ends {
            # box across the halo's end, box beside the halo
            if {$side eq "east"} {
                set bx1 [expr {$x2 - $corner_blockage_size}]
                set bx2 [expr {$x2 + $reach}]
                set sx1 [expr {$x2 + $macro_halo}]
                set sx2 [expr {$x2 + $reach}]
            } else {
                set bx1 [expr {$x1 - $reach}]
                set bx2 [expr {$x1 + $corner_blockage_size}]
                set sx1 [expr {$x1 - $reach}]
                set sx2 [expr {$x1 - $macro_halo}]
            }
            if {$end eq "south"} {
                set by1 [expr {$y1 - $reach}]
                set by2 [expr {$y1 - $macro_halo}]
                set sy1 $by2
                set sy2 [expr {$y1 + $corner_blockage_size}]
            } else {
                set by1 [expr {$y2 + $macro_halo}]
                set by2 [expr {$y2 + $reach}]
                set sy1 [expr {$y2 - $corner_blockage_size}]
                set sy2 $by1
            }
            foreach region [list [list $bx1 $by1 $bx2 $by2] [list $sx1 $sy1 $sx2 $sy2]] {
                create_blockage -region $region
                lappend blocked_regions $region
                incr corner_blockages
            }
        }
    }
}
puts "placement: $corner_blockages blockages at the macros' channel corners"

# Take the rails' via stacks out of the blocked corners. The rails there
# feed no cell, and where a TopMetal1 strap crossed a corner its stacks took
# eight of the vertical tracks that the turning nets need, which overflowed
# the gcell beside CS3 (run record "Release 3.0 layout").
set stack_centres {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            if {[[[$box getBlockVia] getBottomLayer] getName] ne "Metal1"} continue
            set x [expr {[$box xCenter] / double($dbu)}]
            set y [expr {[$box yCenter] / double($dbu)}]
            foreach region $blocked_regions {
                lassign $region rx1 ry1 rx2 ry2
                if {$x > $rx1 && $x < $rx2 && $y > $ry1 && $y < $ry2} {
                    dict set stack_centres "[$box xCenter],[$box yCenter]" 1
                    break
                }
            }
        }
    }
}
# Keep one stack of a rail piece, or of a Metal5 strap piece, that has none
# outside the corners, the one nearest the piece's middle. Where a strip
# between two macro columns is narrow, both straps of a net can cross
# blocked corners, and the cells and straps between the corners hang on
# that piece.
set kept_stacks 0
foreach net_name {VDD VSS} {
    foreach layer_name {Metal1 Metal5} {
        set pieces {}
        set piece_stacks {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {[$box getDX] < [$box getDY]} continue
                dict lappend pieces [$box yCenter] [list [$box xMin] [$box xMax]]
            }
        }
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
                if {[[[$box getBlockVia] getBottomLayer] getName] ne "Metal1"} continue
                set y [$box yCenter]
                if {![dict exists $pieces $y]} continue
                foreach piece [dict get $pieces $y] {
                    lassign $piece x1 x2
                    if {[$box xCenter] >= $x1 && [$box xCenter] <= $x2} {
                        dict lappend piece_stacks "$y,$x1,$x2" "[$box xCenter],$y"
                        break
                    }
                }
            }
        }
        dict for {piece centres} $piece_stacks {
            set outside [lmap centre $centres {expr {[dict exists $stack_centres $centre] ? [continue] : $centre}}]
            if {[llength $outside] > 0} continue
            lassign [split $piece ,] y x1 x2
            set middle [expr {($x1 + $x2) / 2}]
            set nearest [lindex $centres 0]
            foreach centre $centres {
                set x [lindex [split $centre ,] 0]
                if {abs($x - $middle) < abs([lindex [split $nearest ,] 0] - $middle)} {
                    set nearest $centre
                }
            }
            dict unset stack_centres $nearest
            incr kept_stacks
        }
    }
}
puts "placement: $kept_stacks via stacks kept in the corners, on rail pieces with no other stack"

set removed_vias 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            if {[dict exists $stack_centres "[$box xCenter],[$box yCenter]"]} {
                odb::dbSBox_destroy $box
                incr removed_vias
            }
        }
    }
}
puts "placement: [dict size $stack_centres] via stacks, $removed_vias vias, taken out of the blocked corners"

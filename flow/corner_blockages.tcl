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
                incr corner_blockages
            }
        }
    }
}
puts "placement: $corner_blockages blockages at the macros' channel corners"

# Pixel port registers at their pins

# Each pixel input goes straight into a flop, and the flop of pix_tready
# drives its pin directly. These registers hold the port budgets, so they
# are placed in the row beside their pin, packed inward from the core edge,
# and held there through both global placements. Left to the placer, input
# registers can land on the far side of LB4, and their nets then turn round
# the macro through the narrow strip at the core edge.
set core_x1 [[$block getCoreArea] xMin]
set core_x2 [[$block getCoreArea] xMax]
set port_flops {}
set row_fill {}
foreach bterm [$block getBTerms] {
    if {![string match pix_* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [$pin_box yCenter]
    set west [expr {[$pin_box xCenter] < ($core_x1 + $core_x2) / 2}]

    # the nearest row that reaches the core edge of the pin
    set y ""
    foreach row_y $row_ys {
        set reaches 0
        foreach row [dict get $rows_by_y $row_y] {
            set box [$row getBBox]
            if {($west && [$box xMin] == $core_x1) || (!$west && [$box xMax] == $core_x2)} {
                set reaches 1
            }
        }
        if {$reaches && ($y eq "" || abs($row_y + $row_step / 2 - $pin_y) < abs($y + $row_step / 2 - $pin_y))} {
            set y $row_y
        }
    }

    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        if {$pin ne "D" && $pin ne "Q"} continue
        set width [[$inst getMaster] getWidth]
        set key "$y,$west"
        if {![dict exists $row_fill $key]} {
            # the row piece at that end of the core
            set end_row [lindex [dict get $rows_by_y $y] 0]
            foreach row [dict get $rows_by_y $y] {
                set box [$row getBBox]
                set end_box [$end_row getBBox]
                if {($west && [$box xMin] < [$end_box xMin]) || (!$west && [$box xMax] > [$end_box xMax])} {
                    set end_row $row
                }
            }
            set box [$end_row getBBox]
            dict set row_fill $key [list $end_row [expr {$west ? [$box xMin] : [$box xMax]}]]
        }
        lassign [dict get $row_fill $key] row edge
        if {$west} {
            set x $edge
            dict set row_fill $key [list $row [expr {$edge + $width}]]
        } else {
            set x [expr {$edge - $width}]
            dict set row_fill $key [list $row $x]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend port_flops $inst
    }
}
puts "port flops: [llength $port_flops] placed beside the pixel pins"

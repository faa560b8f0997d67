# Read capture flops at the macro pins

# Each macro's read data goes straight into a flop, and the macro's clock to
# output leaves little of the period, so these flops are placed in the row
# next to their pin and held there through both global placements.
set rows_by_y {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    dict lappend rows_by_y [lindex $origin 1] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set captured 0
set capture_flops {}
dict for {role macro} [macro_roles] {
    set box [$macro getBBox]
    set orient [$macro getOrient]
    # the pins face south at R0 and north when mirrored
    if {$orient eq "R0"} {
        set lowest [expr {[$box yMin] - $halo_dbu - $row_step}]
        set y [expr {($lowest - [lindex $row_ys 0]) / $row_step * $row_step + [lindex $row_ys 0]}]
    } else {
        set highest [expr {[$box yMax] + $halo_dbu}]
        set y [expr {($highest - [lindex $row_ys 0] + $row_step - 1) / $row_step * $row_step + [lindex $row_ys 0]}]
    }
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
                lassign [$iterm getAvgXY] ok pin_x pin_y
                lappend flops [list $inst $pin_x]
            }
        }
    }
    set next_free [$box xMin]
    foreach entry [lsort -integer -index 1 $flops] {
        lassign $entry inst pin_x
        set width [[$inst getMaster] getWidth]
        set x [expr {max($next_free, ($pin_x - $width / 2) / $site_step * $site_step)}]
        set row [lindex [dict get $rows_by_y $y] 0]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend capture_flops $inst
        set next_free [expr {$x + $width}]
        incr captured
    }
}
puts "capture flops: $captured placed at the macro pins"

# Macro placement

# find the macros and their roles
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
array unset macro_of_role
dict for {role inst} [macro_roles] {
    set macro_of_role($role) [$inst getName]
}
puts "macros: [array size macro_of_role] found"

# columns
set core_box [$block getCoreArea]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_ly [expr {[$core_box yMin] / double($dbu)}]
set core_ux [expr {[$core_box xMax] / double($dbu)}]
set core_uy [expr {[$core_box yMax] / double($dbu)}]
# Columns A and C stand at the west and east edges. The spine and the band
# share the rest of the width in the ratio of their nominal widths, because
# they carry the north-to-south signals that the macro stacks block.
set channels [expr {$core_ux - $core_lx - 3 * $macro_width - 2 * $column_edge_gap}]
if {$channels < $spine_width + $band_width} {
    error "the core is [expr {$core_ux - $core_lx}] um wide, too narrow for three macro columns"
}
set spine [expr {$channels * $spine_width / ($spine_width + $band_width)}]
set column_x(a) [expr {$core_lx + $column_edge_gap}]
set column_x(b) [expr {$column_x(a) + $macro_width + $spine}]
set column_x(c) [expr {$core_ux - $column_edge_gap - $macro_width}]
puts [format "macros: spine %.1f um, band %.1f um" $spine [expr {$channels - $spine}]]
foreach column {a b c} {
    set column_x($column) [expr {round($column_x($column) / $site_width) * $site_width}]
}

# Stack one column from the north edge down. A gap takes the height that the
# macros leave; without one, that height stays free at the south end.
proc place_column {x elements} {
    global macro_width macro_height channel_height back_gap macro_edge_margin
    global core_ly core_uy row_height macro_of_role macro_orient macro_box
    set used 0.0
    set blocks 0
    foreach element $elements {
        switch [llength $element] {
            2 { set used [expr {$used + 2 * $macro_height + $channel_height}]; incr blocks }
            1 { if {$element ne "gap"} { set used [expr {$used + $macro_height}]; incr blocks } }
        }
    }
    set free [expr {$core_uy - $core_ly - 2 * $macro_edge_margin - $used}]
    set gaps [expr {[llength $elements] - $blocks}]
    set joints [expr {$blocks - 1 - $gaps}]
    set free [expr {$free - $joints * $back_gap}]
    if {$free < 0} {
        error "column at x $x needs [expr {-$free}] um more height"
    }
    set top [expr {$core_uy - $macro_edge_margin}]
    set previous ""
    foreach element $elements {
        if {$element eq "gap"} {
            set top [expr {$top - $free}]
            set previous gap
            continue
        }
        if {$previous ne "" && $previous ne "gap"} {
            set top [expr {$top - $back_gap}]
        }
        set upper [lindex $element 0]
        set y [expr {floor(($top - $macro_height) / $row_height) * $row_height}]
        place_macro -macro_name $macro_of_role($upper) -location [list $x $y] -orientation R0
        set macro_orient($upper) R0
        set macro_box($upper) [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
        set top $y
        if {[llength $element] == 2} {
            set lower [lindex $element 1]
            set y [expr {$top - $channel_height - $macro_height}]
            set y [expr {floor($y / $row_height) * $row_height}]
            place_macro -macro_name $macro_of_role($lower) -location [list $x $y] -orientation MX
            set macro_orient($lower) MX
            set macro_box($lower) [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
            set top $y
        }
        set previous $element
    }
}

place_column $column_x(a) $column_a
place_column $column_x(b) $column_b
place_column $column_x(c) $column_c

# fix the macros and keep cells off their edges
foreach role [lsort [array names macro_of_role]] {
    set inst [$block findInst $macro_of_role($role)]
    $inst setPlacementStatus FIRM
    puts "macro $role: $macro_orient($role) at [lrange $macro_box($role) 0 1] ([$inst getName])"
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

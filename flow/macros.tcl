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
    set column_x($column) [expr {floor($column_x($column) / $site_width + 1e-6) * $site_width}]
}

# Place one macro and note its orientation and box.
proc put_macro {role x y orient} {
    global macro_of_role macro_orient macro_box macro_width macro_height
    place_macro -macro_name $macro_of_role($role) -location [list $x $y] -orientation $orient
    set macro_orient($role) $orient
    set macro_box($role) [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
}

# Stack the elements above a column's gap from the north edge down, and
# those below it from the south edge up, so that the gap takes what is left
# and rounding to rows does not push a macro out of the core. A single macro
# below the gap is mirrored, so that its pins face the free area. A space
# below the gap leaves free rows between two stacks.
proc place_column {x elements} {
    global macro_height channel_height back_gap macro_edge_margin core_ly core_uy row_height stack_space
    set gap [lsearch -exact $elements gap]
    if {$gap < 0} {
        set north $elements
        set south {}
    } else {
        set north [lrange $elements 0 [expr {$gap - 1}]]
        set south [lrange $elements [expr {$gap + 1}] end]
    }

    set top [expr {$core_uy - $macro_edge_margin}]
    foreach element $north {
        if {$top < $core_uy - $macro_edge_margin} {
            set top [expr {$top - $back_gap}]
        }
        set y [expr {floor(($top - $macro_height) / $row_height) * $row_height}]
        put_macro [lindex $element 0] $x $y R0
        if {[llength $element] == 2} {
            set y [expr {floor(($y - $channel_height - $macro_height) / $row_height) * $row_height}]
            put_macro [lindex $element 1] $x $y MX
        }
        set top $y
    }

    set bottom [expr {$core_ly + $macro_edge_margin}]
    set spaced 0
    foreach element [lreverse $south] {
        if {$element eq "space"} {
            set bottom [expr {$bottom + $stack_space}]
            set spaced 1
            continue
        }
        if {$bottom > $core_ly + $macro_edge_margin && !$spaced} {
            set bottom [expr {$bottom + $back_gap}]
        }
        set spaced 0
        set y [expr {ceil($bottom / $row_height) * $row_height}]
        if {[llength $element] == 2} {
            put_macro [lindex $element 1] $x $y MX
            set y [expr {ceil(($y + $macro_height + $channel_height) / $row_height) * $row_height}]
            put_macro [lindex $element 0] $x $y R0
        } else {
            put_macro $element $x $y [expr {$element eq [lindex $south 0] ? "MX" : "R0"}]
        }
        set bottom [expr {$y + $macro_height}]
    }

    if {$bottom > $top} {
        error "column at x $x needs [expr {$bottom - $top}] um more height"
    }
    puts [format "macros: column at x %.2f has a gap of %.1f um" $x [expr {$top - $bottom}]]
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
# The rows stop macro_side_halo short of a macro's west and east edges,
# where nets between the bands above and below it run past.
cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_halo

# Macro clocks ahead of their capture flops

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc capture_flops {macro} {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
                lappend flops $inst
            }
        }
    }
    return $flops
}

proc is_tree_buffer {inst} {
    return [expr {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# Each macro takes its clock from the tree net two levels above the leaf
# of a capture flop, through a buffer of its own at the clock pins. That
# gives the macro about 0.2 ns of lead and a sharp edge at its pins. Only
# branches with room under the fanout limit are taken.
set row_step [expr {round($row_height * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
dict for {role macro} $macro_clocks {
    lassign [[$macro findITerm B_CLK] getAvgXY] ok pin_x pin_y

    # order the capture flops by distance from the clock pins
    set flops {}
    foreach inst [capture_flops $macro] {
        lassign [[$inst findITerm CLK] getAvgXY] ok x y
        lappend flops [list $inst [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    if {![llength $flops]} {
        error "macro clocks: $role has no capture flop"
    }

    # Climb from the leaf nets of the nearest flops while the drivers are
    # tree buffers, and take the highest branch that the clock reaches first.
    set levels -1
    set earliest 0.0
    foreach entry [lrange [lsort -integer -index 1 $flops] 0 [expr {$macro_clock_candidates - 1}]] {
        set net [[[lindex $entry 0] findITerm CLK] getNet]
        set climbed 0
        for {set step 0} {$step < $macro_clock_levels} {incr step} {
            set driver [driver_of $net]
            if {![is_tree_buffer $driver]} break
            set above [[$driver findITerm A] getNet]
            if {[load_count $above] >= $max_fanout} break
            set net $above
            incr climbed
        }
        set arrival [get_property [get_pins "[[driver_of $net] getName]/X"] arrival_max_rise]
        if {$climbed > $levels || ($climbed == $levels && $arrival < $earliest)} {
            set levels $climbed
            set earliest $arrival
            set source $net
        }
    }

    # drive both clock pins from a buffer beside them
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$role"]
    set net [odb::dbNet_create $block "macro_clock_$role"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    [$macro findITerm A_CLK] connect $net
    [$macro findITerm B_CLK] connect $net
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set y [expr {[$box yMin] - $halo_dbu - $row_step}]
    } else {
        set y [expr {[$box yMax] + $halo_dbu}]
    }
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    puts "macro clocks: $role hangs $levels levels above its leaf, on [$source getName]"
}

# Return the clock arrival at a macro and the mean one at its capture
# flops, at the slow corner.
proc macro_clock_arrivals {macro} {
    set macro_arrival [get_property [get_pins "[$macro getName]/B_CLK"] arrival_max_rise]
    set total 0.0
    set flops [capture_flops $macro]
    foreach inst $flops {
        set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
    }
    return [list $macro_arrival [expr {$total / max(1, [llength $flops])}]]
}

# A macro that still has too little lead takes its buffer's input further
# up, on the first branch above its own whose fanout has room. Where every
# branch next to the leaves is full, the nearest flops can hang on another
# branch than the capture flops, and the macro then trails them.
estimate_parasitics -placement
dict for {role macro} $macro_clocks {
    lassign [macro_clock_arrivals $macro] macro_arrival flop_arrival
    if {$flop_arrival - $macro_arrival >= $macro_clock_least_lead} continue
    set input [[$block findInst "macro_clock_buffer_$role"] findITerm A]
    set net [$input getNet]
    set above ""
    for {set step 0} {$step < $macro_clock_levels + 2} {incr step} {
        set driver [driver_of $net]
        if {![is_tree_buffer $driver]} break
        set net [[$driver findITerm A] getNet]
        if {[load_count $net] < $max_fanout} {
            set above $net
            break
        }
    }
    if {$above eq ""} continue
    $input disconnect
    $input connect $above
    puts [format "macro clocks: %s had %.3f ns of lead, now hangs on %s" $role \
        [expr {$flop_arrival - $macro_arrival}] [$above getName]]
    estimate_parasitics -placement
}

# Report each macro's clock lead over its capture flops.
proc report_macro_clocks {macro_clocks path} {
    set report [open $path w]
    puts $report [format "%-6s %10s %10s %8s %10s" macro macro_ns flops_ns lead_ns slew_ns]
    dict for {role macro} $macro_clocks {
        lassign [macro_clock_arrivals $macro] macro_arrival flop_arrival
        puts $report [format "%-6s %10.3f %10.3f %8.3f %10.3f" $role $macro_arrival $flop_arrival \
            [expr {$flop_arrival - $macro_arrival}] [get_property [get_pins "[$macro getName]/B_CLK"] slew_max]]
    }
    close $report
}

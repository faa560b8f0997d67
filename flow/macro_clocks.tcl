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

proc flop_clock_arrival {flops} {
    set total 0.0
    foreach inst $flops {
        set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $flops])}]
}

# Return the clock arrival at a macro and the mean one at its capture
# flops, at the slow corner.
proc macro_clock_arrivals {macro} {
    set macro_arrival [get_property [get_pins "[$macro getName]/B_CLK"] arrival_max_rise]
    return [list $macro_arrival [flop_clock_arrival [capture_flops $macro]]]
}

proc macro_lead {macro} {
    lassign [macro_clock_arrivals $macro] macro_arrival flop_arrival
    return [expr {$flop_arrival - $macro_arrival}]
}

# every net of the tree between the root and the given flops
proc tree_nets_above {flops} {
    set nets {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        while {[is_tree_buffer [set driver [driver_of $net]]]} {
            dict set nets [$net getName] $net
            set net [[$driver findITerm A] getNet]
        }
    }
    return [dict values $nets]
}

# Return the distance from a point to the nearest pin of a net, and that
# pin's place.
proc nearest_pin {net x y} {
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $pin_x $pin_y]
        }
    }
    return $nearest
}

# Each macro takes its clock through a buffer of its own from a net of the
# tree above its capture flops. The net is the nearest one whose arrival,
# plus the buffer's delay, lets the macro lead its flops by macro_clock_lead
# to macro_clock_lead + macro_clock_lead_range; failing that, the one that
# comes closest. Only nets with room under the fanout limit are taken.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
dict for {role macro} $macro_clocks {
    lassign [[$macro findITerm B_CLK] getAvgXY] ok pin_x pin_y
    set flops [capture_flops $macro]
    if {![llength $flops]} {
        error "macro clocks: $role has no capture flop"
    }

    # rank the tree nets by their miss of the lead range, then by distance
    set flop_arrival [flop_clock_arrival $flops]
    set choices {}
    foreach net [tree_nets_above $flops] {
        if {[load_count $net] >= $max_fanout} continue
        set arrival [get_property [get_pins "[[driver_of $net] getName]/X"] arrival_max_rise]
        set lead [expr {$flop_arrival - $arrival - $macro_clock_delay}]
        set miss [expr {max(0.0, $macro_clock_lead - $lead, $lead - $macro_clock_lead - $macro_clock_lead_range)}]
        lappend choices [list $miss {*}[nearest_pin $net $pin_x $pin_y] $lead $net]
    }
    if {![llength $choices]} {
        error "macro clocks: no net above the capture flops of $role has room"
    }
    lassign [lindex [lsort -real -index 0 [lsort -real -index 1 $choices]] 0] miss distance x y lead source

    # Place the buffer at the tap, not at the macro. The long wire to the
    # macro then hangs on the macro's own net, and the tree keeps the load
    # that its balance was built for.
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$role"]
    set net [odb::dbNet_create $block "macro_clock_$role"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    [$macro findITerm A_CLK] connect $net
    [$macro findITerm B_CLK] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "macro clocks: %s hangs on %s, %.0f um away, for %.3f ns of lead" $role [$source getName] \
        [expr {double($distance) / $dbu}] $lead]

    # Repeat a long wire next to the macro. The macro's clock to output
    # grows with its clock slew, which a buffer at a far tap leaves at 0.5
    # to 0.7 ns.
    if {$distance > $macro_clock_repeat_distance * $dbu} {
        set repeater [odb::dbInst_create $block $buffer_master "macro_clock_repeater_$role"]
        set far [odb::dbNet_create $block "macro_clock_far_$role"]
        $far setSigType CLOCK
        [$buffer findITerm X] disconnect
        [$buffer findITerm X] connect $far
        [$repeater findITerm A] connect $far
        [$repeater findITerm X] connect $net
        $repeater setLocation $pin_x $pin_y
        $repeater setPlacementStatus PLACED
    }
}

# A macro whose lead came out below macro_clock_least_lead moves its
# buffer's input up the tree, to the next branch above that has room. The
# long wire to a high branch slows the buffer more than macro_clock_delay
# allows for.
estimate_parasitics -placement
dict for {role macro} $macro_clocks {
    set input [[$block findInst "macro_clock_buffer_$role"] findITerm A]
    while {[set lead [macro_lead $macro]] < $macro_clock_least_lead} {
        set above [$input getNet]
        while {1} {
            set driver [driver_of $above]
            if {![is_tree_buffer $driver]} {
                set above ""
                break
            }
            set above [[$driver findITerm A] getNet]
            if {[load_count $above] < $max_fanout} break
        }
        if {$above eq ""} break
        $input disconnect
        $input connect $above
        puts [format "macro clocks: %s had %.3f ns of lead, now hangs on %s" $role $lead [$above getName]]
        estimate_parasitics -placement
    }
}

# stop where a macro still trails
set short {}
dict for {role macro} $macro_clocks {
    set lead [macro_lead $macro]
    if {$lead < $macro_clock_least_lead} {
        lappend short [format "%s (%.3f ns)" $role $lead]
    }
}
if {[llength $short]} {
    error "macro clocks: [join $short {, }] lead their capture flops by less than $macro_clock_least_lead ns"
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

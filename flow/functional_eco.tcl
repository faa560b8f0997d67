# Functional ECO on a routed layout

# A metal-only ECO binds spares and changes no cell.
if {[info exists ::env(FUNCTIONAL_ECO_MODE)] && $::env(FUNCTIONAL_ECO_MODE) eq "metal"} {
    source flow/metal_eco.tcl
    exit
}

source flow/open.tcl
source flow/functional_eco_settings.tcl
set out $::env(FUNCTIONAL_ECO_STAGE_DIR)
read_db $::env(FUNCTIONAL_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# note every cell's master, place and status, and every net's pins with
# their cells' masters and places, so that a resized or moved cell's nets
# are routed again
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [lsort $pins]
}
proc is_fill {inst} {
    global fill_cells
    return [expr {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0}]
}
set start_cells {}
set fills {}
foreach inst [$block getInsts] {
    set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[is_fill $inst]} {
        lappend fills [list [$inst getName] {*}$entry]
    } else {
        dict set start_cells [$inst getName] $entry
    }
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
puts "eco: [dict size $start_cells] cells and [llength $fills] fill cells at the start"

# Take the fill out for the new cells, and open an incremental route
remove_fillers
global_route -start_incremental

# resolve a reference of the patch to a net of the layout
proc patch_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            set net [$block findNet [lindex $args 0]]
        }
        port {
            set net [[$block findBTerm [lindex $args 0]] getNet]
        }
        pin {
            lassign $args inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "patch names $inst_name, which the layout lacks"
            }
            set net [[$inst findITerm $pin_name] getNet]
        }
        default {
            error "patch reference $kind is unknown"
        }
    }
    if {$net eq "NULL"} {
        error "patch reference $kind $args has no net"
    }
    return $net
}

# read the patch: new nets and cells first, then their pins, then the sinks
set patch [open $::env(FUNCTIONAL_ECO_PATCH_FILE)]
set lines {}
while {[gets $patch line] >= 0} {
    if {[string index $line 0] ne "#" && $line ne ""} {
        lappend lines $line
    }
}
close $patch
set new_cells {}
set changed_sinks {}
foreach line $lines {
    switch [lindex $line 0] {
        changed {
            lappend changed_sinks [lrange $line 1 2]
        }
        net {
            odb::dbNet_create $block [lindex $line 1]
        }
        cell {
            lassign $line - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "patch cell $name has an unknown master $master_name"
            }
            lappend new_cells [odb::dbInst_create $block $master $name]
        }
    }
}
set old_sink_nets {}
foreach line $lines {
    switch [lindex $line 0] {
        pin {
            lassign $line - inst_name pin_name
            set net [patch_net {*}[lrange $line 3 end]]
            [[$block findInst $inst_name] findITerm $pin_name] connect $net
        }
        sink {
            lassign $line - inst_name pin_name
            set net [patch_net {*}[lrange $line 3 end]]
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend old_sink_nets [$old getName]
            }
            $iterm disconnect
            $iterm connect $net
            puts "eco: $inst_name/$pin_name moves from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
        }
    }
}
puts "eco: [llength $changed_sinks] changed register inputs, [llength $new_cells] cells added by the patch"

# Sweep the logic that drove the old sink nets and now drives nothing. Only
# combinational cells go, so registers, macros and the clock tree stay.
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
set removed {}
set swept_places {}
set work $old_sink_nets
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
        set others 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
                && [has_loads [$iterm getNet]]} {
                set others 1
            }
        }
        if {$others} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend work [$input getName]
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        set box [$inst getBBox]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        lappend swept_places [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2.0}] $inputs]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] cells swept"

# Place the new cells for short wires between the fixed ones: start each at
# the centre of the base cells that it joins, then move every new cell to
# the weighted centre of all its neighbours, a few dozen times. Links between
# new cells weigh more, which draws the comparators' chains of AOI gates
# together; from the centres alone they zigzagged 100 um a stage and missed
# setup by 5.3 ns.
proc neighbours {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $::eco_net_limit} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend result [$other getInst]
            }
        }
    }
    return $result
}
set new_places {}
set links {}
foreach inst $new_cells {
    dict set links [$inst getName] [neighbours $inst]
}
foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $links [$inst getName]] {
        if {[dict exists $start_cells [$other getName]]} {
            set box [$other getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count > 0} {
        dict set new_places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}
# A new cell that shares at least eco_match_inputs input nets with a swept
# cell takes that cell's place, which the base layout's placement chose for the
# same logic, and stays there.
set anchored {}
set taken {}
foreach inst $new_cells {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    set best -1
    set best_score 0
    set index 0
    foreach swept $swept_places {
        if {![dict exists $taken $index]} {
            set score 0
            foreach net [lindex $swept 2] {
                if {[lsearch -exact $inputs $net] >= 0} {
                    incr score
                }
            }
            if {$score > $best_score} {
                set best $index
                set best_score $score
            }
        }
        incr index
    }
    if {$best_score >= $eco_match_inputs} {
        dict set taken $best 1
        dict set anchored [$inst getName] 1
        dict set new_places [$inst getName] [lrange [lindex $swept_places $best] 0 1]
    }
}
puts "eco: [dict size $anchored] new cells take the places of swept cells"
for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
    set moved_places {}
    foreach inst $new_cells {
        if {[dict exists $anchored [$inst getName]]} continue
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach other [dict get $links [$inst getName]] {
            set name [$other getName]
            if {[dict exists $new_places $name]} {
                lassign [dict get $new_places $name] x y
                set w $eco_new_link_weight
            } elseif {[dict exists $start_cells $name]} {
                set box [$other getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set w 1.0
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $w * $x}]
            set sum_y [expr {$sum_y + $w * $y}]
            set weight [expr {$weight + $w}]
        }
        if {$weight > 0} {
            dict set moved_places [$inst getName] [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
        }
    }
    set new_places [dict merge $new_places $moved_places]
}
foreach inst $new_cells {
    if {![dict exists $new_places [$inst getName]]} {
        error "eco: new cell [$inst getName] joins no placed cell"
    }
    lassign [dict get $new_places [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Hold every cell of the base layout in place, so that placement, repair and
# legalization move only new cells. The repair legalizes what it adds, and
# with the base layout's cells merely placed it shifted 17 of them by a site.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Let a repair change only the cells that the base layout does not have, the
# nets that reach them, and the nets of the base layout's logic ahead of them up
# to the registers, so that no path of the base layout alone is touched.
proc free_new_cells {} {
    global start_cells
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    set new_names {}
    set net_names {}
    set work {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]]} continue
        lappend new_names [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set net_names [$net getName] 1
                if {[$iterm isInputSignal]} {
                    lappend work $net
                }
            }
        }
    }
    while {[llength $work] > 0} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            foreach input [[$iterm getInst] getITerms] {
                set fanin [$input getNet]
                if {[$input isInputSignal] && $fanin ne "NULL" && ![$fanin isSpecial]
                    && ![dict exists $net_names [$fanin getName]]} {
                    dict set net_names [$fanin getName] 1
                    lappend work $fanin
                }
            }
        }
    }
    unset_dont_touch [get_cells $new_names]
    unset_dont_touch [get_nets -quiet [dict keys $net_names]]
}

# Legalize the new cells into free sites, eco_padding sites apart.
proc legalize_new_cells {} {
    global start_cells eco_padding
    set_placement_padding -global -left 0 -right 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $start_cells [$inst getName]]} {
            set_placement_padding -instances [get_cells [$inst getName]] -left $eco_padding -right $eco_padding
        }
    }
    detailed_placement -max_displacement 100
    check_placement
}

# Put back each fill cell that no new cell covers, under its own name and
# in its own place, and fill what is left.
proc put_fill_back {saved} {
    global start_cells fill_cells
    set block [ord::get_db_block]
    set db [ord::get_db]
    set new_boxes {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && ![is_fill $inst]} {
            lappend new_boxes [$inst getBBox]
        }
    }
    set kept 0
    foreach fill $saved {
        lassign $fill name master_name x y orient status
        set master [$db findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set y_max [expr {$y + [$master getHeight]}]
        set clash 0
        foreach box $new_boxes {
            if {$x < [$box xMax] && [$box xMin] < $x_max && $y < [$box yMax] && [$box yMin] < $y_max} {
                set clash 1
                break
            }
        }
        if {$clash} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr kept
    }
    filler_placement -prefix ECO_FILLER_ $fill_cells
    global_connect
    puts "eco: $kept of [llength $saved] fill cells put back"
}

# Take out the fill, noting each cell, and open an incremental route.
proc take_fill {} {
    set saved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            lappend saved [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                               [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    remove_fillers
    return $saved
}

# Take the wires off every net whose pins changed since the snapshot, and
# route those nets again.
proc route_changes {snapshot} {
    global out signal_layers congestion_iterations rerouted
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set rerouted $name 1
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_iterations $congestion_iterations \
        -congestion_report_file [fresh_report $out/congestion.rpt]
    puts "eco: global route overflow [congestion_overflow $out/congestion.rpt] tracks"
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
}

proc pin_snapshot {} {
    set snapshot {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set snapshot [$net getName] [net_pins $net]
        }
    }
    return $snapshot
}

# Buffer and size the new logic for its loads and for setup on estimated
# wires, then place and route it.
set rerouted {}
set ::clock_tree_built 1
load_constraints
free_new_cells
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
legalize_new_cells
free_new_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $eco_estimate_margin -max_utilization $max_utilization -skip_cell_moves -skip_last_gasp
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
legalize_new_cells
put_fill_back $fills
route_changes $pins_before

# Repair the new logic again on extracted wires, where it still misses.
# Estimates read its chains of AOI gates faster than extraction does.
set_opt_config -area_per_period $eco_area_per_period
for {set round 1} {$round <= $eco_timing_rounds} {incr round} {
    extract_for_timing $out/round$round.spef
    load_constraints
    file delete {*}[glob $out/round$round*.spef]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "eco: extracted round %d, setup %.3f ns, hold %.3f ns" $round $setup $hold]
    if {$setup >= $eco_setup_margin && $hold >= $hold_margin} break
    set snapshot [pin_snapshot]
    set saved [take_fill]
    global_route -start_incremental
    free_new_cells
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -skip_cell_moves \
            -skip_last_gasp
    }
    if {$hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -skip_cell_moves
    }
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    legalize_new_cells
    put_fill_back $saved
    route_changes $snapshot
}

# Mend antennas of the new wires, with a diode and another route.
if {[check_antennas] > 0} {
    set snapshot [pin_snapshot]
    set saved [take_fill]
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    legalize_new_cells
    put_fill_back $saved
    route_changes $snapshot
}

# give the base layout's cells their own status again
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 4]
    }
}

# changes against the base layout
set added 0
set resized 0
set moved 0
set moved_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} continue
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
        incr moved
        lappend moved_cells [list $name $master $x $y {*}[$inst getLocation]]
    }
}
set report [open $out/changes.rpt w]
puts $report "cells_added $added"
puts $report "cells_removed [llength $removed]"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted [dict size $rerouted]"
set fills_lost {}
foreach fill $fills {
    if {[$block findInst [lindex $fill 0]] eq "NULL"} {
        lappend fills_lost [lindex $fill 0]
    }
}
puts $report "fill_removed [llength $fills_lost]"
foreach entry $removed {
    puts $report "removed [join $entry { }]"
}
foreach entry $moved_cells {
    puts $report "moved [join $entry { }]"
}
foreach name $fills_lost {
    puts $report "fill_removed $name"
}
close $report
puts "eco: $added cells added, [llength $removed] removed, $resized resized, $moved moved, [dict size $rerouted] nets routed again"

save_stage $out

# Metal-only ECO on a routed layout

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

# note every cell and every net's pins at the start
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list PORT [$bterm getName]]
    }
    return [lsort $pins]
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                              [$inst getOrient] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
puts "metal eco: [dict size $start_cells] cells at the start, fill included"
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

# read the patch
set patch [open $::env(FUNCTIONAL_ECO_PATCH_FILE)]
set lines {}
while {[gets $patch line] >= 0} {
    if {[string index $line 0] ne "#" && $line ne ""} {
        lappend lines $line
    }
}
close $patch

# create the new nets, then move the loads of each rectified net
foreach line $lines {
    if {[lindex $line 0] eq "net"} {
        odb::dbNet_create $block [lindex $line 1]
    }
}
set rectified {}
foreach line $lines {
    if {[lindex $line 0] ne "loads"} continue
    set words [lrange $line 1 end]
    set split [expr {[lindex $words 0] eq "pin" ? 3 : 2}]
    set old [patch_net {*}[lrange $words 0 [expr {$split - 1}]]]
    set new [patch_net {*}[lrange $words $split end]]
    set moved 0
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $new
            incr moved
        }
    }
    foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $new
        incr moved
    }
    lappend rectified [$old getName]
    puts "metal eco: $moved loads of [$old getName] move to [$new getName]"
}

# take each bound spare off its ties and wire it into the logic
set bound {}
foreach line $lines {
    switch [lindex $line 0] {
        bind {
            lassign $line - name master_name unit
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
                error "patch binds $name as $master_name, which the layout lacks"
            }

            # Spares and their tie nets are dont_touch.
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    $net setDoNotTouch 0
                }
            }
            lappend bound [list $name $master_name $unit]
        }
        pin {
            lassign $line - name pin_name
            set net [patch_net {*}[lrange $line 3 end]]
            set iterm [[$block findInst $name] findITerm $pin_name]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
    }
}

# move the base loads that a fanout buffer takes over
foreach line $lines {
    if {[lindex $line 0] ne "move"} continue
    lassign $line - name pin_name
    set net [patch_net {*}[lrange $line 3 end]]
    set iterm [[$block findInst $name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $net
    puts "metal eco: $name/$pin_name moves to [$net getName]"
}

# A spare keeps an input that the mapped gate leaves free on its tie.
foreach entry $bound {
    set inst [$block findInst [lindex $entry 0]]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "spare [lindex $entry 0] pin [[$iterm getMTerm] getName] is left floating"
        }
    }
}

# Cut off the drivers of rectified nets that no longer have loads; the
# cells stay in place as free cells of their type.
set released {}
foreach name $rectified {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach iterm [$net getITerms] {
        lappend released [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
        $iterm disconnect
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $net
}
puts "metal eco: [llength $bound] spares bound, [llength $released] cells cut off"

# Route again only the nets whose pins changed.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_iterations $congestion_iterations \
    -congestion_report_file [fresh_report $out/congestion.rpt]
puts "metal eco: global route overflow [congestion_overflow $out/congestion.rpt] tracks"
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set antennas [check_antennas]
puts "metal eco: $antennas antenna violations"

# timing of the patched layout on extracted wires
set ::clock_tree_built 1
extract_for_timing $out/metal.spef
load_constraints
file delete {*}[glob -nocomplain $out/metal*.spef]
puts [format "metal eco: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# slack of the paths through the new nets, and the slew of every net routed
# again, at each corner
set new_nets {}
foreach line $lines {
    if {[lindex $line 0] eq "net"} {
        lappend new_nets [lindex $line 1]
    }
}
set path_report [open $out/changed_paths.rpt w]
foreach corner $corners {
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -through [get_nets $new_nets] -path_delay $delay -corner $corner \
                       -group_path_count 1]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts $path_report "changed_paths $corner $kind $slack"
        puts "metal eco: changed paths, $corner corner, $kind slack $slack ns"
    }
    set worst_slew 0.0
    set worst_pin ""
    foreach net [get_nets -quiet [dict keys $touched]] {
        foreach pin [get_pins -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts $path_report "rerouted_net_slew $corner $worst_slew $worst_pin"
    puts "metal eco: worst slew on the nets routed again, $corner corner, $worst_slew ns at $worst_pin"
}

# the longest new net, by the half perimeter of its pins, and its slew
set longest ""
set longest_span 0
foreach name $new_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
                     - [tcl::mathfunc::min {*}$ys]) / double([$block getDefUnits])}]
    if {$span > $longest_span} {
        set longest $name
        set longest_span $span
    }
}
if {$longest ne ""} {
    set worst_slew 0.0
    foreach pin [get_pins -of_objects [get_nets $longest]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst_slew} {
            set worst_slew $slew
        }
    }
    puts $path_report [format "longest_new_net %s %.0f %s" $longest $longest_span $worst_slew]
    puts [format "metal eco: longest new net %s spans %.0f um, slew %s ns" $longest $longest_span $worst_slew]
}
close $path_report

# changes against the base layout
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[list {*}[$inst getLocation]] ne [list $x $y] || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
set report [open $out/changes.rpt w]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted [dict size $touched]"
puts $report "antenna_violations $antennas"
foreach entry $bound {
    puts $report "used [join $entry { }]"
}
foreach entry $released {
    puts $report "released [join $entry { }]"
}
foreach name [lsort [dict keys $touched]] {
    puts $report "rerouted $name"
}
close $report
set released_list [open $out/released.txt w]
foreach entry $released {
    puts $released_list [lindex $entry 0]
}
close $released_list
puts "metal eco: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $touched] nets routed again"
if {$added || $removed || $resized || $moved} {
    error "metal eco: the base layers changed"
}

save_stage $out

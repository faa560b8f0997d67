# ECO of the routed assabet_ncc

source flow/open.tcl
set out $::env(ECO_DIR)
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]

# Start from the routed database. A pass in shift mode follows the pass in
# function mode and starts from its result.
if {$mode eq "func"} {
    set start $::env(ROUTE_DIR)/$design.odb
} else {
    set start $out/$design.odb
}
puts "eco: $mode mode, starting from $start"
read_db $start
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time on the stage's own extraction. The constraints are read after it,
# because each port budget takes as its reference the register whose clock
# arrives nearest the mean, and without the wires that choice fell on a
# register whose clock came 0.19 ns early: the flow then read the peak_tready
# paths 0.19 ns better than sign-off did.
extract_for_timing $out/$design.spef
set ::clock_tree_built 1
load_constraints
set_max_transition $max_signal_slew [current_design]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: $mode mode before repair, setup %.3f ns, hold %.3f ns, %d slew, load or fanout violations" \
    $setup $hold $electrical]

# note every net's pins and every cell's place
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Repair only what fails, so that an ECO with nothing to do changes nothing.
# The core has room at this stage, so the repair may pay more area for
# speed than at placement: 10% of area for 1% of the period.
set_opt_config -area_per_period 10
remove_fillers
global_route -start_incremental
if {$electrical > 0} {
    repair_design -max_utilization $max_utilization
}
if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
}
if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
}
detailed_placement

# Take the wires off every net whose pins changed or moved, so that the
# router draws them again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file [fresh_report $out/congestion.rpt]
puts "eco: global route overflow [congestion_overflow $out/congestion.rpt] tracks"

# fill and route the touched nets
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

save_stage $out

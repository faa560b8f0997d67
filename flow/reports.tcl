# Placement reports

# timing at the slow corner
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end > $out/setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_checks -path_delay max -corner slow -through [get_pins */B_DOUT*] -format full_clock_expanded > $out/sram_read.rpt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]

# cell area and utilization, without fill
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_box [$block getCoreArea]
set core_area [expr {[$core_box dx] * double([$core_box dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# Count each region's cells against 66% of its area outside the macros. The
# regions are the macro columns and the channels between them.
set roles [macro_roles]
proc macro_x {roles role} {
    global dbu
    set box [[dict get $roles $role] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_ux [expr {[$core_box xMax] / double($dbu)}]
set core_ly [expr {[$core_box yMin] / double($dbu)}]
set core_uy [expr {[$core_box yMax] / double($dbu)}]
lassign [macro_x $roles lb1] a1 a2
lassign [macro_x $roles lb9] b1 b2
lassign [macro_x $roles cs1] c1 c2
set regions [list "column A" $core_lx $a2 spine $a2 $b1 "column B" $b1 $b2 band $b2 $c1 "column C" $c1 $core_ux]
foreach {name x1 x2} $regions {
    set region_cells($name) 0.0
    set region_macros($name) 0.0
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    foreach {name x1 x2} $regions {
        if {$x >= $x1 && $x < $x2} {
            if {[$master isBlock]} {
                set region_macros($name) [expr {$region_macros($name) + $area}]
            } else {
                set region_cells($name) [expr {$region_cells($name) + $area}]
            }
        }
    }
}
set table [open $out/regions.rpt w]
puts $table [format "%-10s %12s %12s %12s %8s" region cells_um2 free_um2 at_66_um2 fill_pct]
foreach {name x1 x2} $regions {
    set free [expr {($x2 - $x1) * ($core_uy - $core_ly) - $region_macros($name)}]
    puts $table [format "%-10s %12.0f %12.0f %12.0f %8.1f" $name $region_cells($name) $free \
        [expr {$target_utilization * $free}] [expr {100.0 * $region_cells($name) / $free}]]
}
close $table

# scan enable tree
set scan_net [[$block findBTerm scan_en] getNet]
set tree_nets [list $scan_net]
set sinks 0
set widest 0
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
    set net [lindex $tree_nets $i]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sg13g2_inv* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm [expr {[string match sg13g2_buf* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
            if {$next ne "NULL"} {
                lappend tree_nets $next
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr sinks
        }
    }
    set widest [expr {max($widest, $loads)}]
}

set summary [open $out/summary.txt w]
foreach {key value} [list \
    cells $cells \
    cell_area_um2 [format %.0f $cell_area] \
    macro_area_um2 [format %.0f $macro_area] \
    core_area_um2 [format %.0f $core_area] \
    utilization_pct [format %.1f $utilization] \
    wns_ns [format %.3f $wns] \
    tns_ns [format %.3f $tns] \
    hold_ns [format %.3f $hold] \
    hold_slow_ns [format %.3f $hold_slow] \
    scan_enable_nets [llength $tree_nets] \
    scan_enable_sinks $sinks \
    scan_enable_max_fanout $widest] {
    puts $summary "$key $value"
    puts "[file tail $out]: $key $value"
}
close $summary

# Scan chain stitching

set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set scan_gate_master [[ord::get_db] findMaster $scan_port_gate]
set scan_buffer_master [[ord::get_db] findMaster $scan_output_buffer]
set scan_heads {}

# Follow a clock pin back through buffers and clock gates. Flops behind the
# test clock multiplexer belong to the ring domain.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return core
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return core
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_mux2* $master]} {
            return ring
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return core
}

# collect the scan flops with their places
set flops {}
foreach iterm [$scan_enable getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCE"} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [clock_domain $inst]]
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan stitch: only $count scan flops"
}

# Order the flops along one path that crosses the macro columns as seldom as
# possible, then cut it into chains of equal length. A chain that ran up a
# strip of a macro column crossed every stack of it twice, and each crossing
# took a detour round the stack through the spine or the band.
set column_boxes {}
dict for {role macro} [macro_roles] {
    set box [$macro getBBox]
    dict lappend column_boxes [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set column_edges [lsort -integer -index 0 [lmap {x boxes} $column_boxes {list $x [lindex $boxes 0 2]}]]

# Sort flops into bands of a given width along one axis, and along the other
# axis within each band, turning at the end of every band.
proc serpentine {flops across along band} {
    set order {}
    set banded {}
    foreach flop $flops {
        dict lappend banded [expr {[lindex $flop $across] / $band}] $flop
    }
    set turn 0
    foreach key [lsort -integer [dict keys $banded]] {
        set sorted [lsort -integer -index $along [dict get $banded $key]]
        lappend order {*}[expr {$turn ? [lreverse $sorted] : $sorted}]
        set turn [expr {!$turn}]
    }
    return $order
}

# Each flop belongs to a lane (a column or a channel between columns) and,
# within a column, to the free area between two stacks.
set scan_band_dbu [expr {round($scan_band * $dbu)}]
set regions {}
foreach flop $flops {
    lassign $flop inst x y
    set lane 0
    set slot 0
    foreach edge $column_edges {
        lassign $edge x1 x2
        if {$x >= $x2} {
            incr lane 2
        } elseif {$x >= $x1} {
            incr lane
            foreach box [dict get $column_boxes $x1] {
                if {$y > [lindex $box 3]} {
                    incr slot
                }
            }
            break
        } else {
            break
        }
    }
    dict lappend regions [list $lane $slot] $flop
}

# Visit the lanes west to east. A column is climbed area by area, each area
# swept in rows; a channel is swept in upright strips.
set path {}
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $regions]]] {
    lassign $key lane slot
    if {$lane % 2} {
        lappend path {*}[serpentine [dict get $regions $key] 2 1 $scan_band_dbu]
    } else {
        lappend path {*}[serpentine [dict get $regions $key] 1 2 $scan_band_dbu]
    }
}

set length [expr {int(ceil(double($count) / $scan_chains))}]
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lrange $path [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # The scan ports are timed on core_clk, so both ends of a chain must be
    # core flops; a ring flop there trades places with the nearest core flop.
    foreach end {0 end} {
        if {[lindex $order $end 3] eq "core"} continue
        set indexes [lsearch -all -index 3 $order core]
        set swap [expr {$end eq "0" ? [lindex $indexes 0] : [lindex $indexes end]}]
        set held [lindex $order $end]
        lset order $end [lindex $order $swap]
        lset order $swap $held
    }

    # Gate the scan input with test_mode, so that in function and BIST the
    # chain head sees a constant 0 and the port has no timed path.
    set gate [odb::dbInst_create $block $scan_gate_master "scan_in_gate_$chain"]
    [$gate findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [$gate findITerm B] connect $test_mode
    set previous [odb::dbNet_create $block "scan_in_gated_$chain"]
    [$gate findITerm X] connect $previous

    lappend scan_heads $gate [lindex $order 0 0]

    # each flop into the next
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName].scan_q"]
            $q connect $previous
        }
    }

    # Drive the scan output through an AND with test_mode, so that it is 0
    # outside shift, and a buffer, because the port must not meet logic. The
    # synthesized buffer and tie cell that held it low go.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
    }
    set gate [odb::dbInst_create $block $scan_gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    set buffer [odb::dbInst_create $block $scan_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $port_net

    set longest [expr {max($longest, [llength $order])}]
    puts "scan stitch: chain $chain has [llength $order] flops"
}
puts "scan stitch: $count flops in $scan_chains chains, the longest $longest"

# Scan chain stitching

set scan_enable [[$block findBTerm scan_en] getNet]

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

# Cut the flops into vertical strips of equal count, west to east. Each chain
# runs north through the west half of its strip and back south through the
# east half, so that it starts and ends at the south edge.
set flops [lsort -integer -index 1 $flops]
set length [expr {int(ceil(double($count) / $scan_chains))}]
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [concat $north $south]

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

    # scan input into the first flop, each flop into the next
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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

    # The last flop drives the scan output through the buffer that held the
    # port low; the tie cell behind that buffer goes.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        set tie_net $port_net
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_output_buffer] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
    }
    if {$tie_net ne "NULL" && $tie_net ne $port_net && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    set longest [expr {max($longest, [llength $order])}]
    puts "scan stitch: chain $chain has [llength $order] flops"
}
puts "scan stitch: $count flops in $scan_chains chains, the longest $longest"

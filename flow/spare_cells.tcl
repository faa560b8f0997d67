# Spare cells

# Share the groups out over tiles of the core in proportion to the cells
# placed in each, so that dense logic has more spares near it.
set tile [expr {round($spare_tile * $dbu)}]
set logic_count {}
set logic_x {}
set logic_y {}
set tiled_groups [expr {$spare_groups - [llength $spare_anchors]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[lsearch -exact $tie_masters [$master getName]] >= 0} continue
    lassign [$inst getLocation] x y
    set key "[expr {$x / $tile}],[expr {$y / $tile}]"
    dict incr logic_count $key
    dict incr logic_x $key $x
    dict incr logic_y $key $y
}
set total [tcl::mathop::+ {*}[dict values $logic_count]]
set shares {}
set given 0
dict for {key count} $logic_count {
    set quota [expr {double($count) * $tiled_groups / $total}]
    dict set shares $key [expr {int($quota)}]
    incr given [expr {int($quota)}]
    lappend remainders [list $key [expr {$quota - int($quota)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $tiled_groups} break
    dict incr shares [lindex $entry 0]
    incr given
}

# Give every larger area with cells at least one group, so that sparse
# logic such as the register ring has spares within reach too. The group
# goes to the area's densest tile and is taken from the tile with the most.
set ratio [expr {round($spare_reach_tile / $spare_tile)}]
set areas {}
dict for {key count} $logic_count {
    lassign [split $key ,] column row
    dict lappend areas "[expr {$column / $ratio}],[expr {$row / $ratio}]" $key
}
dict for {area keys} $areas {
    set logic 0
    set served 0
    set densest ""
    foreach key $keys {
        incr logic [dict get $logic_count $key]
        incr served [dict get $shares $key]
        if {$densest eq "" || [dict get $logic_count $key] > [dict get $logic_count $densest]} {
            set densest $key
        }
    }
    if {$served > 0 || $logic < $spare_least_logic} continue
    set fullest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
    dict incr shares $fullest -1
    dict incr shares $densest
}

# Build each group around the centre of its tile's logic: the cells in a
# row, every input on a tie cell of the group, every output open. The
# flip-flop is clocked by core_clk, so that sign-off finds every register
# clocked and a later ECO needs no clock wiring, and its reset is tied off
# high. It stays off the scan chains, which are stitched already.
set db [ord::get_db]
set clock_net [$block findNet $spare_clock]
set gap [expr {round($spare_gap * $site_width * $dbu)}]
set places {}
dict for {key count} $shares {
    set count_in_tile [dict get $logic_count $key]
    set centre_x [expr {[dict get $logic_x $key] / $count_in_tile}]
    set centre_y [expr {[dict get $logic_y $key] / $count_in_tile}]
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend places [list $centre_x [expr {$centre_y + $copy * round(2 * $row_height * $dbu)}]]
    }
}

# Add a group at the centre of each anchor's registers. Sparse logic with
# long nets, such as the ring node's address decode, then has buffers and
# gates of its own close by.
foreach anchor $spare_anchors {
    set anchor_x 0
    set anchor_y 0
    set found 0
    foreach inst [$block getInsts] {
        if {![string match $anchor [$inst getName]]} continue
        lassign [$inst getLocation] x y
        incr anchor_x $x
        incr anchor_y $y
        incr found
    }
    if {!$found} {
        error "spare cells: no instance matches the anchor $anchor"
    }
    lappend places [list [expr {$anchor_x / $found}] [expr {$anchor_y / $found + round(4 * $row_height * $dbu)}]]
}

set group 0
foreach place $places {
    lassign $place x y
    set inputs [dict create $spare_tie {} $spare_tie_high {}]
    set spare_gates {}
    foreach {name number} $spare_group {
        set master [$db findMaster $name]
        for {set index 0} {$index < $number} {incr index} {
            set cell [odb::dbInst_create $block $master \
                "spare_${group}_[string range $name 7 end]_$index"]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth] + $gap}]
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[lsearch -exact $spare_high_pins $pin] >= 0} {
                    dict lappend inputs $spare_tie_high $iterm
                } else {
                    dict lappend inputs $spare_tie $iterm
                }
            }
            if {![$master isSequential]} {
                lappend spare_gates $cell
            }
        }
    }

    # tie the inputs, tie_fanout to a tie cell
    set ties 0
    dict for {tie_name tied} $inputs {
        set tie_master [$db findMaster $tie_name]
        for {set first 0} {$first < [llength $tied]} {incr first $tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$ties"]
            set net [odb::dbNet_create $block "spare_${group}_tie_${ties}_net"]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            set load_x 0
            set loads [lrange $tied $first [expr {$first + $tie_fanout - 1}]]
            foreach iterm $loads {
                $iterm connect $net
                incr load_x [lindex [[$iterm getInst] getLocation] 0]
            }

            # Put the tie in the next row, above the middle of its loads. At
            # the end of the group's row the tie nets spanned the group, and
            # in the densest logic that overflowed a gcell (run record
            # "Release 3.0 layout").
            $tie setLocation [expr {$load_x / [llength $loads]}] [expr {$y + round($row_height * $dbu)}]
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            incr ties
        }
    }
    foreach cell $spare_gates {
        $cell setDoNotTouch 1
    }
    incr group
}
puts "spare cells: $group groups, [llength $spare_anchors] of them at anchors"

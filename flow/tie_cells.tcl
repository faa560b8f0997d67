# Shared tie cells

# Synthesis gives each constant one tie cell for the whole design, which
# joins the reset pins of the flops without a reset and the macros' unused
# pins. Each tie cell here takes up to tie_fanout loads that lie together,
# found by splitting the loads in halves across their longer side until a
# part fits, so that a tie's wires stay within a few rows. The shared ties
# are dont_touch, because the repairs would otherwise give every macro pin a
# tie cell of its own again.
proc tie_groups {loads} {
    global tie_fanout
    set count [llength $loads]
    if {$count <= $tie_fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]

    # Split at a whole number of full groups, so that only one group of the
    # net is short.
    set groups [expr {($count + $tie_fanout - 1) / $tie_fanout}]
    set first [expr {$groups / 2 * $tie_fanout}]
    return [concat [tie_groups [lrange $sorted 0 [expr {$first - 1}]]] \
        [tie_groups [lrange $sorted $first end]]]
}

set tie_count 0
set tie_loads 0
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {[lsearch -exact $tie_masters [$master getName]] < 0} continue
    set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]]
    set net [$output getNet]
    if {$net eq "NULL"} continue

    # collect the loads with their places
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend loads [list $iterm $x $y]
    }
    if {[llength [$net getBTerms]] > 0 || [llength $loads] <= $tie_fanout} continue

    # one tie cell for each group, at the group's centre
    foreach group [tie_groups $loads] {
        set name "tie_[string range [$master getName] 10 end]_$tie_count"
        set cell [odb::dbInst_create $block $master $name]
        set shared [odb::dbNet_create $block "${name}_net"]
        [lindex [$cell getITerms] [lsearch -exact [lmap iterm [$cell getITerms] {$iterm isOutputSignal}] 1]] connect $shared
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $shared
            incr sum_x $x
            incr sum_y $y
        }
        $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        $shared setDoNotTouch 1
        incr tie_count
        incr tie_loads [llength $group]
    }

    # remove the design-wide tie
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}
puts "tie cells: $tie_count shared tie cells for $tie_loads loads"

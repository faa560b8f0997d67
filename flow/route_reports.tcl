# Routing reports

# router violations left at the end
set violations 0
if {[file exists $out/drc.rpt]} {
    set report [open $out/drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $report
}

# antenna violations
check_antennas -report_file $out/antenna.rpt
set antenna_nets 0
set report [open $out/antenna.rpt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*Net:\s} $line] || [regexp {^Net \S+} $line]} {
        incr antenna_nets
    }
}
close $report

# signal nets with pins but no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "routing: [$net getName] has no wire"
        }
    }
}

# supply pins that are on no net
set unconnected_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected_supply
        }
    }
}

# Count the endpoints that no clock or delay times. Unread input bits of the
# pixel port are listed too, but they end nothing.
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set unconstrained 0
set report [open $out/unconstrained.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s+(\S+)} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} continue
    incr unconstrained
}
close $report

# Overflow of the stage's last global route; an ECO routes only its own
# nets, so the full route of the routing stage counts too.
set overflow [congestion_overflow $out/congestion.rpt]
if {$out ne $::env(ROUTE_DIR)} {
    set overflow [expr {max($overflow, [congestion_overflow $::env(ROUTE_DIR)/congestion.rpt])}]
}

set summary [open $out/summary.txt a]
foreach {key value} [list overflow $overflow router_violations $violations antenna_nets $antenna_nets unrouted_nets $unrouted \
                         unconnected_supply_pins $unconnected_supply unconstrained_endpoints $unconstrained] {
    puts $summary "$key $value"
    puts "routing: $key $value"
}
close $summary

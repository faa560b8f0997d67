# Scan flop swap

array set scan_master_of $scan_flops
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace one flop by its scan twin under the same name and nets.
proc swap_to_scan {block inst master scan_enable} {
    set name [$inst getName]
    set scan [odb::dbInst_create $block $master "${name}.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
}

# swap every flop but the first stage of each synchronizer
set flops {}
foreach inst [$block getInsts] {
    if {[info exists scan_master_of([[$inst getMaster] getName])]} {
        lappend flops $inst
    }
}
set swapped 0
set kept {}
foreach inst $flops {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL" && [string match $sync_first_stage_net [$q_net getName]]} {
        lappend kept [$inst getName]
        continue
    }
    set master [[ord::get_db] findMaster $scan_master_of([[$inst getMaster] getName])]
    swap_to_scan $block $inst $master $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept {
    puts "  kept $name"
}

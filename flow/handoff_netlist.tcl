# Netlists of the block

set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)

read_db $::env(FINAL_DIR)/$design.odb
set block [ord::get_db_block]

# find the masters without logic: fill, decap, taps, end caps and diodes
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
        dict incr physical [$master getName]
    }
}
dict for {name count} $physical {
    puts "handoff: $count instances of $name"
}

# The physical netlist keeps every cell and its supply pins, for LVS and
# the chip's physical checks. The logical one serves timing, simulation and
# equivalence.
write_verilog -include_pwr_gnd $out/${design}_physical.v
write_verilog -remove_cells [dict keys $physical] $out/$design.v
puts "handoff: netlists written to $out/${design}_physical.v and $out/$design.v"

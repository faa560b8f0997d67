# Parasitics of the block at each corner

source flow/open.tcl
set out $::env(HANDOFF_DIR)

read_db $::env(FINAL_DIR)/$design.odb

# Extract through the flow's own procedure, so that the views follow its
# extraction. It leaves the nominal extraction, taken as the typical corner,
# and a copy for each sign-off corner whose *C_UNIT carries the corner's
# factor, which a reader must honour.
extract_for_timing $out/$design.spef
file rename -force $out/$design.spef $out/${design}_typ.spef
foreach corner $corners {
    puts "handoff: $corner parasitics at [dict get $corner_capacitance $corner] times nominal capacitance"
}

# Synthesis with stages for the equivalence check

# Run the flow's synthesis script with its inner stages written out. The
# stages leave the netlist as it was, so it must match the flow's own byte for
# byte, and the stages then describe the synthesis behind the final netlist.
rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow -stages $::env(EQUIV_STAGES) {*}$args
}

source tools/synth.tcl

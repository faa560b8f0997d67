# Synthesis of a BIST controller mutant

source flow/settings.tcl
set netlist [lindex $argv 0]
set masked [lindex $argv 1]
set sources [lrange $argv 2 end]

# read the slow corner, standard cells first
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef $cell_lef
set_dont_use $dont_use_cells

# Keep every register under its own name and polarity, so that the report
# of a difference names background and its original.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(MUTANT_PROOF_THREADS)

# read the controller behind its observation wrapper
read_rtl -top mbist_observed -parameter MASKED=$masked {*}$sources

synthesize
write_netlist $netlist

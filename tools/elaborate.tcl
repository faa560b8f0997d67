# Elaboration into generic gates

source flow/settings.tcl

# read the slow corner, standard cells first
foreach lib $corner_libs(slow) {
    read_liberty $lib
}

# keep every register under its own name
set_register_policy keep
set_keep_registers

# read the design
read_rtl -top $::env(DESIGN) {*}[lrange $argv 1 end]

# Stop right after bit-blasting, so that an edit of the RTL changes only the
# gates that it touches.
synthesize -dump blast=[lindex $argv 0] -stop_after blast

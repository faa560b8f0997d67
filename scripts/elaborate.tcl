# Elaboration of the RTL into single-bit gates

foreach lib $::env(ELABORATE_LIBERTY) {
    yosys read_liberty -lib $lib
}
yosys read_slang --top $::env(DESIGN) {*}$::env(ELABORATE_FILES)
yosys hierarchy -top $::env(DESIGN)

# Keep the structure as written, so that an edit of the RTL changes only the
# gates that it touches: no optimization beyond removing unused wires.
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
yosys opt_clean
yosys techmap
yosys opt_clean
yosys stat
yosys write_json $::env(ELABORATE_JSON)

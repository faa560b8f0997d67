# Session set-up of the layout stages

source flow/settings.tcl
set_thread_count $::env(THREADS)
set design $::env(DESIGN)

# libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# Read the constraints of one mode and the wire values, then the layout
# tool's own settings from the hook that the make include names. The flow
# times the function mode unless SDC_MODE names another.
proc load_constraints {} {
    global rc_script dont_use_cells
    read_sdc $::env(SDC_FILE)
    source $rc_script
    set_dont_use $dont_use_cells
    if {[info exists ::env(LAYOUT_HOOK)]} {
        source $::env(LAYOUT_HOOK)
    }
}

# Save the stage as a database and as DEF.
proc save_stage {folder} {
    global design
    write_db $folder/$design.odb
    write_def $folder/$design.def
    write_verilog $folder/$design.v
}

# Find the macros by master and give each its role from the instance path.
proc macro_roles {} {
    global sram_master macro_role_regex
    set roles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        if {![regexp $macro_role_regex [$inst getName] -> kind index]} {
            error "macro [$inst getName] has no role"
        }
        if {[dict exists $roles $kind$index]} {
            error "macros [[dict get $roles $kind$index] getName] and [$inst getName] share the role $kind$index"
        }
        dict set roles $kind$index $inst
    }
    return $roles
}

# Remove a congestion report before the global route that writes it. The
# router writes the report only where some gcell edge is over its capacity,
# so a report left from an earlier run would be read as this run's.
proc fresh_report {path} {
    file delete -force $path
    return $path
}

# Sum the overflow of a congestion report, in tracks; no report is no
# overflow, once fresh_report has removed the last one.
proc congestion_overflow {path} {
    set overflow 0
    if {[file exists $path]} {
        set report [open $path]
        foreach line [split [read $report] "\n"] {
            if {[regexp {congestion:(\d+)} $line -> tracks]} {
                incr overflow $tracks
            }
        }
        close $report
    }
    return $overflow
}

# Give each cut layer the resistance of the technology LEF. The platform's
# wire settings, which the database keeps, set a tenth of it on Via1 to Via4,
# and the clock latency then read 0.12 ns short of sign-off's.
proc use_lef_cut_resistance {} {
    global tech_lef
    set tech [ord::get_db_tech]
    set lef [open $tech_lef]
    set layer ""
    foreach line [split [read $lef] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]
                  && $layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"} {
            $layer setResistance $ohms
            set layer ""
        } elseif {[regexp {^\s*END\s} $line]} {
            set layer ""
        }
    }
    close $lef
}

# Extract the routed wires and give them to the timer at every corner. The
# extraction alone does not reach the timer, so it goes through a SPEF file.
# Each corner reads a copy whose capacitance unit carries the corner's
# factor: the slow corner is timed at maximum and the fast one at minimum RC.
proc extract_for_timing {spef} {
    global rcx_rules corners corner_capacitance
    use_lef_cut_resistance
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner $corners {
        set copy "[file rootname $spef]_$corner.spef"
        scale_spef_capacitance $spef $copy [dict get $corner_capacitance $corner]
        read_spef -corner $corner $copy
    }
}

# Copy a SPEF file with its capacitance unit multiplied by a factor.
proc scale_spef_capacitance {source copy factor} {
    set in [open $source]
    set out [open $copy w]
    fconfigure $in -translation binary
    fconfigure $out -translation binary
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out [format "*C_UNIT %.6g %s" [expr {$value * $factor}] $unit]
            set scaled 1
            break
        }
        puts $out $line
        if {[string match "\*D_NET*" $line]} break
    }
    if {!$scaled} {
        close $in
        close $out
        error "$source has no capacitance unit in its header"
    }
    fcopy $in $out
    close $in
    close $out
}

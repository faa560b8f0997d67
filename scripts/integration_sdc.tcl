#!/usr/bin/env tclsh
# Integration constraints of Assabet-NCC

set usage "usage: integration_sdc.tcl --mode MODE --constraints SDC --out FILE (--arrivals TSV ... | --model)"
set options [dict create --mode "" --constraints "" --out "" --model 0]
set arrival_files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        --model { dict set options --model 1 }
        --arrivals { lappend arrival_files [lindex $argv [incr index]] }
        --mode - --constraints - --out { dict set options $word [lindex $argv [incr index]] }
        default { puts stderr "integration_sdc: unknown argument $word\n$usage"; exit 2 }
    }
}
set mode [dict get $options --mode]
set constraints [file normalize [dict get $options --constraints]]
set model [dict get $options --model]
foreach key {--mode --constraints --out} {
    if {[dict get $options $key] eq ""} { puts stderr "integration_sdc: $key is missing\n$usage"; exit 2 }
}
if {!$model && ![llength $arrival_files]} { puts stderr "integration_sdc: no --arrivals given"; exit 2 }

# read the mean clock arrivals, by mode, corner and clock
set corners {}
set arrival [dict create]
foreach path $arrival_files {
    set file [open $path]
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
            puts stderr "integration_sdc: $path:$number: cannot read '$line'"
            exit 1
        }
        lassign $line line_mode corner clock time
        if {$line_mode ne $mode} continue
        if {$corner ni $corners} { lappend corners $corner }
        dict set arrival $corner $clock $time
    }
    close $file
}
if {!$model && ![dict size $arrival]} { puts stderr "integration_sdc: no arrivals of mode $mode"; exit 1 }

# Run the constraints in a child interpreter whose SDC commands only record
# their calls. Object queries return handles that are written back as the
# query itself, so the output keeps the port patterns of the constraints.
set child [interp create]
set calls {}
set queries [dict create]

proc source_line {} {
    global child constraints
    for {set level [$child eval info frame]} {$level > 0} {incr level -1} {
        set frame [$child eval [list info frame $level]]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $constraints} {
            return [dict get $frame line]
        }
    }
    return 0
}

proc query {command args} {
    global queries
    set handle "@[dict size $queries]"
    dict set queries $handle [list $command $args]
    return $handle
}

proc record {command args} {
    global calls
    lappend calls [list [source_line] $command $args]
    return ""
}

# Stand a marker in for the reference pin of at_mean_arrival. The writer
# turns it into the corner's arrival.
proc mean_arrival {clock} {
    return [list -clock $clock -reference_pin "%arrival:$clock"]
}

foreach command {get_ports get_pins get_cells get_clocks get_nets get_lib_cells all_inputs all_outputs
                 all_clocks all_registers current_design} {
    $child alias $command query $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                 set_clock_transition set_propagated_clock set_case_analysis set_timing_derate
                 set_max_fanout set_max_transition set_max_capacitance set_driving_cell set_drive
                 set_load set_input_transition set_input_delay set_output_delay set_max_delay
                 set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
                 set_clock_sense set_ideal_network set_dont_touch group_path} {
    $child alias $command record $command
}

# Skip the sign-off procedures, from which the constraints take only the
# arrival.
$child eval { rename source tcl_source }
$child alias source_helper_check string match "/opt/signoff/*"
$child eval {
    proc source {path} {
        if {[source_helper_check $path]} return
        uplevel 1 [list tcl_source $path]
    }
}
$child alias at_mean_arrival mean_arrival
$child alias mean_clock_arrival mean_arrival_number
proc mean_arrival_number {args} {
    puts stderr "integration_sdc: mean_clock_arrival is not supported, use at_mean_arrival"
    exit 1
}

$child eval [list set ::SIGNOFF_MODE $mode]
$child eval { set ::clock_tree_built 1 }
puts "integration_sdc: reading $constraints in $mode mode"
if {[catch { $child eval [list source $constraints] } message]} {
    puts stderr "integration_sdc: $constraints: $message"
    exit 1
}

# Leave out of the model's constraints the driving cells, which
# write_timing_model counts into every arc, the port budgets, which the
# model's arcs do not use, and set_max_delay, which the model keeps no trace
# of. The check times the ports flat with the same constraints.
if {$model} {
    set calls [lmap call $calls {
        if {[lindex $call 1] in {set_driving_cell set_drive set_input_delay set_output_delay set_max_delay}} continue
        set call
    }]
}

# write a query back as the command that it was
proc query_text {handle} {
    global queries
    lassign [dict get $queries $handle] command words
    set text $command
    foreach word $words { append text " " [word_text $word] }
    return "\[$text\]"
}

proc is_handle {word} {
    global queries
    return [dict exists $queries $word]
}

# write a list of port queries with bare patterns as one query
proc word_text {word} {
    global queries
    if {[string is list $word] && [llength $word] > 0} {
        set handles 1
        foreach item $word {
            if {![is_handle $item]} { set handles 0 }
        }
        if {$handles && [llength $word] == 1} {
            return [query_text $word]
        }
        if {$handles} {
            set patterns {}
            foreach handle $word {
                lassign [dict get $queries $handle] command words
                if {$command ne "get_ports" || [llength $words] != 1 || [string match -* [lindex $words 0]]} {
                    return "\[concat [join [lmap handle $word { query_text $handle }]]\]"
                }
                lappend patterns {*}[lindex $words 0]
            }
            return "\[get_ports \{[join $patterns]\}\]"
        }
    }
    if {[string is double -strict $word]} { return $word }
    return [list $word]
}

# Write a port delay against the mean arrival as one from the clock's edge.
# An input arrives the arrival later, and an output is needed the arrival
# later, so its external delay is that much less.
proc call_text {command words} {
    set reference [lsearch -exact $words -reference_pin]
    if {$reference >= 0 && [string match %arrival:* [lindex $words $reference+1]]} {
        set clock [string range [lindex $words $reference+1] 9 end]
        set words [lreplace $words $reference $reference+1]
        set value [lindex $words end-1]
        set sign [expr {$command eq "set_output_delay" ? "-" : "+"}]
        set words [lreplace $words end-1 end-1 "%expr:$value $sign \$${clock}_arrival"]
    }
    set text $command
    foreach word $words {
        if {[string match %expr:* $word]} {
            append text " \[expr {[string range $word 6 end]}\]"
        } else {
            append text " " [word_text $word]
        }
    }
    return $text
}

# find the comment blocks of the constraints, by their last line
set source [open $constraints]
set lines [split [read $source] "\n"]
close $source
set blocks {}
set block {}
set number 0
foreach line $lines {
    incr number
    if {[string match "#*" [string trim $line]]} {
        lappend block [string trim $line]
    } else {
        if {[llength $block]} { lappend blocks [list [expr {$number - 1}] $block] }
        set block {}
    }
}

proc governing_block {line} {
    global blocks
    set found {}
    foreach entry $blocks {
        if {[lindex $entry 0] < $line} { set found [lindex $entry 1] }
    }
    return $found
}

# Every corner must give an arrival for each clock that a budget counts from.
foreach call $calls {
    foreach word [lindex $call 2] {
        if {![string match %arrival:* $word]} continue
        set clock [string range $word 9 end]
        foreach corner $corners {
            if {![dict exists $arrival $corner $clock]} {
                puts stderr "integration_sdc: no arrival of $clock at the $corner corner in $mode mode"
                exit 1
            }
        }
    }
}

# write the header and the choice of corner
set title [expr {$model ? "Assabet-NCC model constraints, $mode mode" : "Assabet-NCC integration constraints, $mode mode"}]
set text "# $title\n"
append text "# Generated by scripts/integration_sdc.tcl (make handoff-timing) from\n"
append text "# [file tail [file dirname $constraints]]/[file tail $constraints][expr {$model ? "" : " and the final layout's timing"}]. Do not edit.\n"

if {!$model} {
    append text "\n# Choose the corner from SIGNOFF_ROLE or SDC_CORNER (slow, typical or fast).\n"
    append text "if {\[info exists ::SIGNOFF_ROLE\]} {\n    set corner \$::SIGNOFF_ROLE\n"
    append text "} elseif {\[info exists ::env(SIGNOFF_ROLE)\]} {\n    set corner \$::env(SIGNOFF_ROLE)\n"
    append text "} elseif {\[info exists ::env(SDC_CORNER)\]} {\n    set corner \$::env(SDC_CORNER)\n"
    append text "} else {\n    set corner slow\n}\n"
    append text "\n# Mean clock arrival at the registers, in ns, midway between early and late\n"
    append text "# as sign-off measures it, from an extraction of the final layout. The port\n"
    append text "# budgets count from it.\n"
    append text "switch -- \$corner {\n"
    foreach corner $corners {
        set label [expr {$corner eq "typ" ? "typ - typical" : $corner}]
        append text "    $label {\n"
        foreach clock [lsort [dict keys [dict get $arrival $corner]]] {
            append text [format "        set %s_arrival %.4f\n" $clock [dict get $arrival $corner $clock]]
        }
        append text "    }\n"
    }
    append text "    default {\n        error \"unknown corner \$corner\"\n    }\n}\n"
}

set shown {}
foreach call $calls {
    lassign $call line command words
    set block [governing_block $line]
    if {$block ne $shown} {
        append text "\n[join $block \n]\n"
        set shown $block
    }
    if {!$model && [lsearch -glob $words %arrival:*] >= 0 && [lsearch -exact $words -reference_pin] < 0} {
        puts stderr "integration_sdc: line $line: $command uses an arrival outside -reference_pin"
        exit 1
    }
    append text "[call_text $command $words]\n"
}

set out [open [dict get $options --out] w]
puts -nonewline $out $text
close $out
puts "integration_sdc: wrote [dict get $options --out], [llength $calls] commands"

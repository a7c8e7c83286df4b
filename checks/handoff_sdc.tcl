set check handoff-sdc
set mode [file rootname [file tail $::env(FLOW_SDC)]]

# PROJECT CONSTRAINTS
# The flow tool reads the mode's own constraints on the routed design as the other layout checks do, and writes
# them out. The rest of this file is the second step, in the plain timer.
if {$::env(CHECK_STEP) eq "project"} {
    source checks/common.tcl
    extract_routed_wires
    write_sdc -map_hpins $::env(CHECK_DIR)/project.sdc
    verdict $mode:project [file readable $::env(CHECK_DIR)/project.sdc] "constraints written as read"
    finish
    exit 0
}

# VERDICTS
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc finish {} {
    global check failures
    puts "$check check: $failures failed"
    if {$failures} {
        exit 1
    }
}

# Output of a script, with its error as a last line; a warning or an error makes a read fail.
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text "\nError: [regsub {^Error: } $message {}]"
    }
    return $text
}

proc judge_read {name text} {
    set found [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    verdict $name [expr {![llength $found]}] \
        [expr {[llength $found] ? "warnings or errors, the first of [llength $found]: [lindex $found 0]" : "no warning or error"}]
}

# WRITTEN CONSTRAINTS
# A file in the form that write_sdc gives, as a dict from item to value. Clocks, port delays and case analysis are
# items; the other commands of that form are passed over, and any other line is an error.
set compared_commands {create_clock set_propagated_clock set_clock_uncertainty set_input_delay set_output_delay
    set_case_analysis}
set passed_commands {current_design set_load set_driving_cell set_drive set_input_transition set_timing_derate
    set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
    set_clock_latency set_clock_transition set_max_transition set_max_capacitance set_max_fanout set_wire_load_mode
    set_operating_conditions set_logic_zero set_logic_one set_clock_gating_check set_data_check set_sense}

proc object {word} {
    if {[regexp {^\[get_(ports|pins|clocks|cells|nets) \{([^\}]*)\}\]$} $word -> kind name]} {
        return "[string trimright $kind s]:[string map {\\ {}} $name]"
    }
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $word]} {
        return clock:$word
    }
    error "not an object: $word"
}

proc number {word} {
    if {![string is double -strict $word]} {
        error "not a number: $word"
    }
    return $word
}

proc add_item {key value} {
    upvar items items
    if {[dict exists $items $key]} {
        error "written twice: $key"
    }
    dict set items $key $value
}

proc read_written_sdc {path} {
    global compared_commands passed_commands
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set items {}
    set passed 0
    set statement ""
    set number 0
    foreach line $lines {
        incr number
        if {$statement eq ""} {
            set first $number
        }
        if {[string index $line end] eq "\\"} {
            append statement [string range $line 0 end-1] " "
            continue
        }
        set line [string trim "$statement$line"]
        set statement ""
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -all -inline {\[get_\w+ \{[^\}]*\}\]|\{[^\}]*\}|\S+} $line]
        set command [lindex $words 0]
        if {$command in $passed_commands} {
            incr passed
            continue
        }
        if {$command ni $compared_commands} {
            error "line $first of [file tail $path] not read: $line"
        }
        if {[catch {add_statement $command [lrange $words 1 end]} message]} {
            error "line $first of [file tail $path] not read ($message): $line"
        }
    }
    if {$statement ne ""} {
        error "[file tail $path] ends inside a statement"
    }
    return [list $items $passed]
}

proc add_statement {command words} {
    upvar items items
    switch $command {
        create_clock {
            set name ""
            set period ""
            set waveform ""
            set sources {}
            for {set i 0} {$i < [llength $words]} {incr i} {
                set word [lindex $words $i]
                switch -- $word {
                    -name { set name [lindex $words [incr i]] }
                    -period { set period [number [lindex $words [incr i]]] }
                    -waveform { set waveform [lmap edge [string trim [lindex $words [incr i]] "{}"] { number $edge }] }
                    -add { lappend sources add }
                    default { lappend sources [object $word] }
                }
            }
            if {$name eq "" || $period eq ""} {
                error "clock without name or period"
            }
            if {$waveform eq ""} {
                set waveform [list 0.0 [expr {$period / 2.0}]]
            }
            add_item "clock $name" [list $period {*}$waveform {*}[lsort $sources]]
        }
        set_propagated_clock {
            foreach word $words {
                add_item "propagated [object $word]" 1
            }
        }
        set_clock_uncertainty {
            set value ""
            set sides {setup hold}
            set target {}
            for {set i 0} {$i < [llength $words]} {incr i} {
                set word [lindex $words $i]
                switch -- $word {
                    -setup { set sides setup }
                    -hold { set sides hold }
                    -from - -to - -rise_from - -fall_from - -rise_to - -fall_to {
                        lappend target $word [object [lindex $words [incr i]]]
                    }
                    default {
                        if {$value eq "" && [string is double -strict $word]} {
                            set value $word
                        } else {
                            lappend target [object $word]
                        }
                    }
                }
            }
            number $value
            foreach side $sides {
                add_item "uncertainty $target $side" $value
            }
        }
        set_input_delay - set_output_delay {
            set value ""
            set clock none
            set clock_edge rise
            set data_edges {rise fall}
            set sides {min max}
            set reference none
            set included {}
            set port ""
            for {set i 0} {$i < [llength $words]} {incr i} {
                set word [lindex $words $i]
                switch -- $word {
                    -clock { set clock [object [lindex $words [incr i]]] }
                    -clock_fall { set clock_edge fall }
                    -rise { set data_edges rise }
                    -fall { set data_edges fall }
                    -min { set sides min }
                    -max { set sides max }
                    -add_delay {}
                    -reference_pin { set reference [object [lindex $words [incr i]]] }
                    -source_latency_included - -network_latency_included { lappend included $word }
                    default {
                        if {$value eq "" && [string is double -strict $word]} {
                            set value $word
                        } elseif {$port eq ""} {
                            set port [object $word]
                        } else {
                            error "more than one port"
                        }
                    }
                }
            }
            number $value
            if {![string match port:* $port]} {
                error "no port"
            }
            set kind [string map {set_ {} _delay {}} $command]
            foreach side $sides {
                foreach edge $data_edges {
                    add_item "$kind $port $clock clock_$clock_edge data_$edge $side" [list $value $reference {*}$included]
                }
            }
        }
        set_case_analysis {
            if {[llength $words] != 2} {
                error "case analysis on more than one object"
            }
            add_item "case [object [lindex $words 1]]" [number [lindex $words 0]]
        }
    }
}

# Values are equal when their words are; numbers to 0.01 ps, since the timer keeps times in seconds as floats.
proc same {first second} {
    if {[llength $first] != [llength $second]} {
        return 0
    }
    foreach a $first b $second {
        if {[string is double -strict $a] && [string is double -strict $b]} {
            if {abs($a - $b) > 0.01} {
                return 0
            }
        } elseif {$a ne $b} {
            return 0
        }
    }
    return 1
}

proc compare {name kinds project handoff} {
    set project [dict filter $project script {key value} { expr {[lindex $key 0] in $kinds} }]
    set handoff [dict filter $handoff script {key value} { expr {[lindex $key 0] in $kinds} }]
    set differences {}
    foreach key [lsort -unique [concat [dict keys $project] [dict keys $handoff]]] {
        set ours [expr {[dict exists $project $key] ? [dict get $project $key] : "(none)"}]
        set theirs [expr {[dict exists $handoff $key] ? [dict get $handoff $key] : "(none)"}]
        if {![same $ours $theirs]} {
            lappend differences "$key: project $ours, hand-off $theirs"
        }
    }
    foreach line [lrange $differences 0 9] {
        puts "INFO $name: $line"
    }
    verdict $name [expr {[dict size $project] > 0 && ![llength $differences]}] \
        "[dict size $project] items in the project's constraints, [dict size $handoff] in the hand-off as read,\
         [llength $differences] differ"
}

# VIEWS
set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
set netlist $views/$design.v
set parasitics $views/${design}_SS.spef
set handoff_sdc $::env(HANDOFF_SDC)
set project_sdc $::env(PROJECT_SDC)
set missing {}
foreach path [list $netlist $parasitics $handoff_sdc $project_sdc] {
    if {![file readable $path]} {
        lappend missing $path
    }
}
verdict $mode:files [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "cannot read [join $missing {, }]" : "[file tail $handoff_sdc] with the netlist and SS SPEF"}]
if {[llength $missing]} {
    finish
}

# A PLAIN TIMER
# The kit's SS Liberty, then the hand-off netlist, parasitics and constraints, nothing else.
set flow_variables_only 1
source flow/setup.tcl
foreach file $slow_libraries {
    read_liberty $file
}
judge_read $mode:netlist [captured {
    read_verilog $netlist
    link_design $design
    read_spef $parasitics
}]
judge_read $mode:read [captured { read_sdc $handoff_sdc }]

# The hand-off file itself must be in the written form, with no source or procedure.
if {[catch {read_written_sdc $handoff_sdc} message]} {
    verdict $mode:self_contained 0 $message
} else {
    verdict $mode:self_contained 1 "every line a constraint, [lindex $message 1] of them not compared"
}

# BUDGETS
set read_back $::env(CHECK_DIR)/read_back.sdc
write_sdc -no_timestamp -map_hpins $read_back
set parsed 1
foreach {side path} [list project $project_sdc hand-off $read_back] {
    if {[catch {read_written_sdc $path} message]} {
        verdict $mode:parse 0 "$side: $message"
        set parsed 0
    } else {
        set items($side) [lindex $message 0]
    }
}
if {$parsed} {
    compare $mode:clocks {clock propagated uncertainty} $items(project) $items(hand-off)
    compare $mode:input_delays input $items(project) $items(hand-off)
    compare $mode:output_delays output $items(project) $items(hand-off)
    compare $mode:case_analysis case $items(project) $items(hand-off)
}
finish

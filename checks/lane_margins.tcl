set check lane-margins
source checks/common.tcl
extract_routed_wires

# PATH REPORT
# One path from a lane's pins to one capture flop, read line by line. Every line must have one of the report's
# forms, and the header, the clock uncertainty, both times and the slack must all be there, or the margin is not
# measured.
proc read_path {text} {
    set path {}
    set after_endpoint 0
    foreach line [split [string trimright $text] "\n"] {
        if {$after_endpoint && [regexp {^\s+\((.+)\)$} $line -> kind]} {
            dict set path endpoint_kind $kind
        } elseif {[regexp {^Startpoint: (\S+) \((.+)\)$} $line -> name kind]} {
            if {[dict exists $path startpoint]} {
                error "more than one path"
            }
            dict set path startpoint $name
            dict set path startpoint_kind $kind
        } elseif {[regexp {^Endpoint: (\S+)$} $line -> name]} {
            dict set path endpoint $name
        } elseif {[regexp {^Path Group: (\S+)$} $line -> name]} {
            dict set path group $name
        } elseif {[regexp {^Path Type: (\S+)$} $line -> type]} {
            dict set path type $type
        } elseif {[regexp {^Corner: (\S+)$} $line -> corner]} {
            dict set path corner $corner
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
            dict set path slack $slack
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^] )?\s*(.+)$} $line -> delay time description]} {
            if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description -> edge] && ![dict exists $path launch]} {
                dict set path launch $edge
            }
            switch $description {
                "input external delay" { dict set path external $delay }
                "clock uncertainty" { dict set path uncertainty $delay }
            }
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+(?:[v^] )?\s*(.+)$} $line -> time description]} {
            if {$description in {"data arrival time" "data required time"} && ![dict exists $path $description]} {
                dict set path $description $time
            }
        } elseif {![regexp {^\s*$|^-+$|^\s*Delay\s+Time\s+Description$} $line]} {
            error "line not read: $line"
        }
        set after_endpoint [string match Endpoint:* $line]
    }
    foreach key {startpoint endpoint endpoint_kind group type corner launch external uncertainty
        "data arrival time" "data required time" slack} {
        if {![dict exists $path $key]} {
            error "no $key in the report"
        }
    }
    set computed [expr {[dict get $path "data required time"] - [dict get $path "data arrival time"]}]
    if {[dict get $path type] eq "min"} {
        set computed [expr {-$computed}]
    }
    if {abs($computed - [dict get $path slack]) > 0.02} {
        error "slack [dict get $path slack] is not required less arrival ($computed)"
    }
    return $path
}

# Setup or hold of the worst path from the lane's pins to one flop at one corner. The report must name that flop,
# a lane pin, the kind of check and the corner.
proc measure {inputs pin flop delay corner} {
    with_output_to_variable text [list report_checks -from $inputs -to $pin -path_delay $delay -scenes $corner -digits 2]
    set path [read_path $text]
    set names [lmap port $inputs { get_full_name $port }]
    if {[dict get $path endpoint] ne $flop || [dict get $path startpoint] ni $names ||
        [dict get $path type] ne $delay || [dict get $path corner] ne $corner} {
        error "report for $flop at $corner gave [dict get $path startpoint] to [dict get $path endpoint],\
               [dict get $path type], [dict get $path corner]"
    }
    return $path
}

# MARGINS
# Setup and hold of every capture flop of each lane, data bits and frame, on both edges at SS and FF, with the
# derates and uncertainty of the constraints. The wide table is for reading; the CSV keeps each path's details.
set corners {slow SS fast FF}
set table [open $::env(CHECK_DIR)/lane_margins.txt w]
set csv [open $::env(CHECK_DIR)/lane_margins.csv w]
puts $table [format "%-5s %-5s %-6s %10s %10s %10s %10s" lane edge flop "setup SS" "hold SS" "setup FF" "hold FF"]
puts $csv "lane,edge,flop,check,corner,startpoint,launch_edge,input_delay_ps,uncertainty_ps,slack_ps"
foreach lane {rx0 rx1} {
    set inputs [get_ports "${lane}_data\[*\] ${lane}_frame"]
    foreach edge {rise fall} {
        set pins [get_pins "u_lane_$lane.${edge}_data_q*/D u_lane_$lane.${edge}_frame_q*/D"]
        set flops {}
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[regexp {^([^/]*_data_q\[([0-9])\][^/]*)/D$} $name -> flop bit]} {
                dict set flops data$bit [list $flop $pin]
            } elseif {[regexp {^([^/]*_frame_q[^/]*)/D$} $name -> flop]} {
                dict set flops frame [list $flop $pin]
            } else {
                dict set flops $name {}
            }
        }
        set labels [lsort [dict keys $flops]]
        if {[llength $inputs] != 4 || [llength $pins] != 4 || $labels ne {data0 data1 data2 frame}} {
            verdict $lane:$edge 0 "[llength $inputs] lane inputs and capture flops [join $labels {, }], not 4 inputs\
                                   and data0 to data2 and frame"
            continue
        }
        foreach label $labels {
            lassign [dict get $flops $label] flop pin
            set row {}
            foreach {corner corner_name} $corners {
                foreach {name delay} {setup max hold min} {
                    set item $lane:$edge:$label:$name:$corner
                    if {[catch {measure $inputs $pin $flop $delay $corner} path]} {
                        verdict $item 0 "not measured: $path"
                        lappend row -
                        continue
                    }
                    set slack [dict get $path slack]
                    verdict $item [expr {$slack >= 0.0}] "$slack ps from [dict get $path startpoint]"
                    lappend row $slack
                    puts $csv [join [list $lane $edge $label $name $corner_name [dict get $path startpoint] \
                                         [dict get $path launch] [dict get $path external] \
                                         [dict get $path uncertainty] $slack] ,]
                }
            }
            puts $table [format "%-5s %-5s %-6s %10s %10s %10s %10s" $lane $edge $label {*}$row]
        }
    }
}
close $table
close $csv

finish

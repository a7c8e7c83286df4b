source flow/setup.tcl
source flow/clock_report.tcl
source flow/port_buffers.tcl
set block [ord::get_db_block]

# The routed design on its extracted wires, with the built trees and the port budgets from their mean arrival.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set rc_rules $platform_dir/rcx_patterns.rules

proc slack_line {} {
    with_output_to_variable setup {report_worst_slack -max}
    with_output_to_variable hold {report_worst_slack -min}
    with_output_to_variable tns {report_tns -max}
    return "[string trim $setup], [string trim $tns], [string trim $hold]"
}

# CELLS BEFORE
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SHIFT MODE
# The tester's budgets count from the scan clock's mean arrival, which moves once the wires are extracted: r08
# missed hold by 7 ps from scan_in[7] to its first SI pin after a placed margin of 14 ps. Hold in shift is
# repaired first, on the extracted wires; with scan_en held at 1 only the scan paths are seen, so no functional
# path gets slower. The session starts in shift and then turns to the functional mode, whose constraints replace
# those of shift.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules -for_timing
with_output_to_variable shift_before {report_worst_slack -min}
remove_fillers
repair_timing -hold -hold_margin 10
with_output_to_variable shift_after {report_worst_slack -min}

set_mode func
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
set before [slack_line]

# REPAIR
# Setup and hold on the extracted wires. Fill came out first so that resized and new cells find room; each cell
# that changes or moves loses the wires of its nets, and only those nets are routed again.
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_timing -hold -hold_margin 5

# STATIC NETS
# test_mode and scan_en are held by case analysis in both modes, so the repairs above pass their nets by. On the
# extracted wires of r10 nine scan enable pins had 0.35 ns of slew at SS against the 0.32 ns limit, after the
# clock tree stage had repaired these nets on placement estimates. They are repaired again here with the case
# analysis lifted, with a margin for the difference between this extraction and sign-off's.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Repair can leave a port with logic at its pin, in place of its buffer.
set port_buffers [buffer_bare_ports]
puts "eco: [llength $port_buffers] port buffers added"
detailed_placement
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# Nets at the router's markers are routed again too.
set drc_report [open $::env(FLOW_INPUT_DRC)]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $drc_report]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $name $net
    }
}
close $drc_report

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"

# ROUTING OF THE TOUCHED NETS
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
proc route_touched {} {
    global_route -congestion_iterations 100
    detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set drc_report [open $::env(FLOW_OUTPUT)_drc.rpt]
    set text [read $drc_report]
    close $drc_report
    return $text
}
set markers [route_touched]

# MARKERS
# A marker between the pins of two abutting cells stays however often their nets are routed again. The cells of
# each marker's nets within 2 um of it move one site east, the placement is legalized, and their nets are routed
# again, for up to three rounds.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [ord::microns_to_dbu 2.0]
for {set round 1} {$round <= 3 && [regexp -all -line {^violation type:} $markers]} {incr round} {
    set moved {}
    foreach {match names x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\)} $markers] {
        set x [ord::microns_to_dbu $x1]
        set y [ord::microns_to_dbu $y1]
        foreach {name_match name} [regexp -all -inline {net:(\S+)} $names] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || $inst in $moved} continue
                set box [$inst getBBox]
                if {[$box xMin] - $reach > $x || [$box xMax] + $reach < $x} continue
                if {[$box yMin] - $reach > $y || [$box yMax] + $reach < $y} continue
                lassign [$inst getLocation] inst_x inst_y
                $inst setLocation [expr {$inst_x + $site_width}] $inst_y
                lappend moved $inst
                break
            }
        }
    }
    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set locations $inst [$inst getLocation]
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {$inst ni $moved && [dict exists $locations $inst] && [dict get $locations $inst] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco: marker round $round moved [llength $moved] cells"
    set markers [route_touched]
}
set router_violations [regexp -all -line {^violation type:} $markers]

# FILL
set fillers [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $fillers
global_connect
check_placement -verbose
write_def $::env(FLOW_OUTPUT).def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::env(FLOW_OUTPUT).v

# REPORTS
extract_parasitics -ext_model_file $rc_rules -for_timing
set report [open $::env(FLOW_OUTPUT)_timing.txt w]
puts $report "stage eco"
puts $report "shift hold before: [string trim $shift_before]"
puts $report "shift hold after repair, before routing: [string trim $shift_after]"
puts $report "before (setup, tns, hold): $before"
puts $report "after (setup, tns, hold): [slack_line]"
puts $report "nets routed again: [dict size $touched]"
puts $report "router_violations: $router_violations"
with_output_to_variable area {report_design_area}
puts $report "area: [string trim $area]"
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(FLOW_OUTPUT)_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(FLOW_OUTPUT)_hold.txt
report_clock_trees $::env(FLOW_OUTPUT)_clocks.txt

source flow/setup.tcl
source flow/clock_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set rc_rules $platform_dir/rcx_patterns.rules
set fillers [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

proc slack_line {} {
    with_output_to_variable setup {report_worst_slack -max}
    with_output_to_variable hold {report_worst_slack -min}
    with_output_to_variable tns {report_tns -max}
    return "[string trim $setup], [string trim $tns], [string trim $hold]"
}

# The patch from eco_cones.py: new cells, new registers, the D pins that take a new net, removed registers.
source $::env(ECO_PATCH)

# START
# Every cell of the released database keeps its place. It is locked while the new cells are legalized.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Registers by their RTL name: the database name less its escapes and the flop kind after the '$'.
set registers [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    set name [string map {\\ ""} [$inst getName]]
    dict set registers [lindex [split $name \$] 0] $inst
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the released database"
    }
    return $net
}

proc patch_net {connection} {
    global block
    lassign $connection kind name
    if {$kind eq "old"} {
        return [find_net $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc connect_pins {inst connections} {
    foreach {pin connection} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        if {[lindex $connection 0] eq "clock"} continue
        $iterm connect [patch_net $connection]
    }
}

# CELLS
set added {}
foreach entry $eco_new_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    connect_pins $inst $connections
    lappend added $inst
}

# NEW REGISTERS
# A new register takes the clock of the changed register nearest in name, a leaf of the built tree.
foreach entry $eco_new_registers {
    lassign $entry register master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] eco1_[string map {. _ [ _ ] ""} $register]]
    connect_pins $inst $connections
    set module [join [lrange [split $register .] 0 end-1] .]
    set sibling ""
    foreach name [lsort [dict keys $registers $module.*]] {
        set sibling [dict get $registers $name]
    }
    if {$sibling eq ""} {
        error "eco: no register of $module to take a clock from"
    }
    [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
    dict set registers $register $inst
    lappend added $inst
}

# D PINS
set old_d_nets {}
set touched [dict create]
foreach entry $eco_d_pins {
    lassign $entry register connection
    if {![dict exists $registers $register]} {
        error "eco: no register $register in the released database"
    }
    set iterm [[dict get $registers $register] findITerm D]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $connection]
    lappend old_d_nets $old_net
    dict set touched [$old_net getName] 1
}
if {[llength $eco_removed_registers]} {
    error "eco: removing registers is not handled"
}

# DEAD LOGIC
# A gate whose outputs drive nothing any more is removed, and so on back through its inputs. Registers, macros,
# clock gates and the cells of the clock trees stop the sweep.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set pending $old_d_nets
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[has_loads $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver getName] in $removed} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} continue
    set outputs_loaded 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [has_loads $other]} {
            set outputs_loaded 1
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $other
        }
    }
    if {$outputs_loaded} continue
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach other $inputs {
        dict set touched [$other getName] 1
        lappend pending $other
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"
set removed_list [open $::env(FLOW_OUTPUT)_removed.txt w]
puts $removed_list [join [lsort $removed] "\n"]
close $removed_list

# PLACEMENT
# Each new cell starts at the centre of the released cells that it connects to; cells that connect only to new
# cells follow in a second pass. Fill gives way, every released cell is locked, and only the new cells are
# legalized.
proc centre_of_neighbours {inst added} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {$neighbour in $added && [$neighbour getPlacementStatus] eq "NONE"} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 1} {$pass <= 3} {incr pass} {
    foreach inst $added {
        if {[$inst getPlacementStatus] ne "NONE"} continue
        set centre [centre_of_neighbours $inst $added]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires: the new nets, the released nets that gained or lost a pin,
# and the D nets that were taken off.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set rerouted [dict keys $touched]
puts "eco: [llength $rerouted] nets to route again"

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
proc route_unrouted {} {
    global_route -congestion_iterations 100
    detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
route_unrouted

# REPAIR
# Setup and hold on the extracted wires in the functional mode, with the released ECO's margins. A cell that the
# repair adds or resizes loses the wires of its nets, which are routed again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules -for_timing
set before [slack_line]
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_timing -hold -hold_margin 5
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    incr repaired
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            if {[$net getName] ni $rerouted} {
                lappend rerouted [$net getName]
            }
        }
    }
}
puts "eco: repair changed $repaired cells"
if {$repaired} {
    route_unrouted
}
set drc_report [open $::env(FLOW_OUTPUT)_drc.rpt]
set router_violations [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report

# FILL
filler_placement $fillers
global_connect
check_placement -verbose
write_def $::env(FLOW_OUTPUT).def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::env(FLOW_OUTPUT).v

# REPORTS
extract_parasitics -ext_model_file $rc_rules -for_timing
set logic_added 0
set logic_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} continue
    if {![dict exists $start_cells [$inst getName]]} {
        incr logic_added
    }
}
foreach name [dict keys $start_cells] {
    if {[lindex [dict get $start_cells $name] 0] in $fillers} continue
    if {[$block findInst $name] eq "NULL"} {
        incr logic_removed
    }
}
set report [open $::env(FLOW_OUTPUT)_timing.txt w]
puts $report "stage functional eco"
puts $report "cells of the patch added: [llength $added], removed: [llength $removed]"
puts $report "cells added, fill aside: $logic_added"
puts $report "cells removed, fill aside: $logic_removed"
puts $report "cells changed by repair: $repaired"
puts $report "nets routed again: [llength $rerouted]"
puts $report "before repair (setup, tns, hold): $before"
puts $report "after (setup, tns, hold): [slack_line]"
puts $report "router_violations: $router_violations"
with_output_to_variable area {report_design_area}
puts $report "area: [string trim $area]"
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(FLOW_OUTPUT)_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(FLOW_OUTPUT)_hold.txt
report_clock_trees $::env(FLOW_OUTPUT)_clocks.txt

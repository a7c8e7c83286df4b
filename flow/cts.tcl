source flow/setup.tcl
source flow/clock_report.tcl
set block [ord::get_db_block]

# Trunks of the trees run on M5 and M6; the leaf nets at the registers keep the signal layers.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_wire_rc -signal -layers {M2 M3 M4 M5}

proc location_of {inst} {
    lmap value [$inst getLocation] { ord::dbu_to_microns $value }
}

proc place_at {inst x y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

proc pin_centre {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output net"
}

# The net behind a port's own buffer.
proc port_net {port} {
    set iterms [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
        error "$port has no port buffer"
    }
    return [output_net $inst]
}

# The cell of a domain's clock mux that the clock port drives through its port buffer.
proc clock_mux_of {port} {
    set net [port_net $port]
    set muxes [lsort -unique [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]]
    if {[llength $muxes] != 1} {
        error "$port drives [llength $muxes] cells, not one clock mux"
    }
    return [lindex $muxes 0]
}

proc new_buffer {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    place_at $inst $x $y
    return $inst
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# Clock cells are SLVT, the fastest, so that the core tree stays within its insertion budget on this die.
set clock_buffers [lmap size {4f 6f 8 12f 16f 24} { string cat BUFx${size}_ASAP7_75t_SL }]

# CLOCK MUXES
# The hclk mux stands beside its pin. The clk_core mux stands at the centre of the core, straight above its pin,
# so that the core tree starts from its centre: from the east edge it reached the far registers 10 ps later. The
# lane muxes go just east of the capture fences.
set fence_depth 6.0
lassign [pin_centre hclk] x y
place_at [clock_mux_of hclk] [expr {$core_right - 2.0}] $y
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
lassign [pin_centre clk_core] x y
place_at [clock_mux_of clk_core] $x [expr {($core_bottom + $core_top) / 2}]

# The wire from the clk_core pin to its mux is about 112 um long. At the stock width its RC slowed the edge to
# 93 ps at the mux and cost 29 ps on the wire and 8 ps more in the mux (r08, from the east edge). It is drawn
# three times as wide on M5 to M7, an odd multiple of each layer's minimum width as the layers' width rules ask,
# at twice the spacing.
set trunk_net [port_net clk_core]
create_ndr -name clock_trunk -width {M5:M7 *3} -spacing {M5:M7 *2}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]
foreach port {rx0_clk rx1_clk} {
    lassign [pin_centre $port] x y
    place_at [clock_mux_of $port] [expr {$core_left + $fence_depth + 0.5}] $y
}

# CORE CLOCK MUX
# Synthesis builds each clock mux as an OA222x2, with the consensus term that keeps the output free of glitches while
# the select changes. Its rising edge takes 34 ps at SS. test_mode is static in each mode, so the core mux is rebuilt
# as an AO22x2 on the same select inverter, 23 ps, because the core tree is within 3 ps of its insertion limit (r18).
set old_mux [clock_mux_of clk_core]
if {![string match OA222x2_* [[$old_mux getMaster] getName]]} {
    error "[$old_mux getName] is [[$old_mux getMaster] getName], not the OA222x2 that synthesis gives a clock mux"
}
foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    set mux_pin_net($pin) [[$old_mux findITerm $pin] getNet]
}
if {$mux_pin_net(C1) ne $mux_pin_net(A2) || $mux_pin_net(C2) ne $mux_pin_net(B2)} {
    error "[$old_mux getName] is not a mux with its consensus term"
}
set mux_name [$old_mux getName]
lassign [location_of $old_mux] x y
odb::dbInst_destroy $old_mux
set new_mux [new_buffer AO22x2_ASAP7_75t_SL $mux_name $x $y]
foreach {pin from} {A1 B1 A2 A2 B1 A1 B2 B2 Y Y} {
    [$new_mux findITerm $pin] connect $mux_pin_net($from)
}

# LANE CAPTURE BRANCHES
# Behind each lane's mux, one buffer inside the fence drives the eight capture flops, and a second one beside the
# mux drives the rest of the lane domain, whose tree the tree builder makes below it. Both buffers and the mux net
# are held as placed, so the capture branch stays two cells from the pin.
set capture_registers {rise_data_q rise_frame_q fall_data_q fall_frame_q}
set held_insts {}
set held_nets {}
foreach lane {rx0 rx1} {
    set mux [clock_mux_of ${lane}_clk]
    set mux_net [output_net $mux]
    lassign [location_of $mux] x y

    set capture_pins [get_pins [lmap register $capture_registers { string cat u_lane_${lane}.${register}*/CLK }]]
    if {[llength $capture_pins] != 8} {
        error "lane $lane has [llength $capture_pins] capture clock pins, not 8"
    }
    set capture_names [lmap pin $capture_pins { get_full_name $pin }]
    set other_pins {}
    foreach pin [get_pins -of_objects [get_nets [$mux_net getName]] -filter "direction == input"] {
        if {[get_full_name $pin] ni $capture_names} {
            lappend other_pins $pin
        }
    }

    set capture [insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $capture_pins \
                     -buffer_name ${lane}_capture_clock -net_name ${lane}_capture_clock \
                     -location [list [expr {$core_left + $fence_depth - 1.5}] $y]]
    set branch [insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins $other_pins \
                    -buffer_name ${lane}_domain_clock -net_name ${lane}_domain_clock \
                    -location [list [expr {$x + 1.0}] $y]]

    set capture_inst [$block findInst [get_full_name $capture]]
    set capture_net [output_net $capture_inst]
    [[[lindex [$capture_net getITerms] end] getInst] getGroup] addInst $capture_inst
    lappend held_insts $mux $capture_inst [$block findInst [get_full_name $branch]]
    lappend held_nets $mux_net $capture_net
}

# SCAN CLOCK
# scan_clk reaches only the four domain muxes. Each mux gets its own buffer beside it, so the long net from the
# south pin sees four buffer inputs.
set scan_net [port_net scan_clk]
foreach port {clk_core hclk rx0_clk rx1_clk} {
    set mux [clock_mux_of $port]
    set pins [lmap iterm [$scan_net getITerms] {
        expr {[$iterm getInst] eq $mux ? [get_pins [get_full_name [get_cells [$mux getName]]]/[[$iterm getMTerm] getName]] : [continue]}
    }]
    lassign [location_of $mux] x y
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $pins -buffer_name scan_clock_$port \
        -net_name scan_clock_$port -location [list $x [expr {$y + 0.27}]]
}

# STATIC SELECTS
# test_mode selects every clock mux and scan_en every scan multiplexer. Each mode holds both by case analysis, so
# repair passes their nets by, and the wire from the south edge to the clk_core mux at the centre of the core
# reached 0.53 ns of slew at SS (r08). Their nets are repaired here with the case analysis lifted; the clock
# nets through the muxes are not touched.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# SRAM CLOCK GATES
# Each macro clock pin is driven by its own clock gate in the SRAM wrapper. The gates' clock pins leave the core net
# before the tree is built, so that the tree balances registers only, and each gate is hung on the tree afterwards,
# beside its port flops.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return [$driver getInst]
}

set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set gate [clock_gate_of $iterm]
        if {$gate eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        if {[lsearch -exact [dict keys $macro_gates] [$gate getName]] >= 0} continue
        dict set macro_gates [$gate getName] [list $inst $iterm]
        [$gate findITerm CLK] disconnect
    }
}

# TREES
detailed_placement
foreach inst $held_insts {
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

set skip_nets [lmap net $held_nets { $net getName }]
foreach port {clk_core hclk rx0_clk rx1_clk} {
    lappend skip_nets [[[$block findBTerm $port] getNet] getName] [[port_net $port] getName]
}
set_cts_config -skip_nets $skip_nets

# The tree builder moves each clock gate to the centre of the registers behind it. The flops of a loop-state word
# spread over about 100 um on both sides of burst buffer 7, so that centre lay over the macro, and the legalizer put
# the gates and their root buffers into the channel between burst buffers 6 and 7, whose rails reach the grid
# through one VSS strap (2.51% VSS drop and 345 ps of clk_core insertion, r22). The gates other than the SRAM gates
# are therefore held where placement put them, beside their enable logic, while the trees are built.
set held_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $macro_gates [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held_gates $inst
    }
}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers \
    -max_skew 50 -max_slew 50
report_cts -out_file $::env(FLOW_OUTPUT)_cts.txt
foreach inst $held_gates {
    $inst setPlacementStatus PLACED
}

# SRAMS ON THE TREE
# Each SRAM clock gate joins the tree beside its macro's clock pin, driven from the parent of the leaf nearest to the
# pin among those that clock the macro's port flops. The gate then stands where a leaf buffer would, and the macro is
# clocked with its port flops.
proc driving_flop {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc centre_of {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf buffers of the core tree, for the gates whose port flops lie far from the macro.
set far_leaf 20.0
set core_leaves {}
foreach cell [all_registers -clock clk_core -cells] {
    set clock_iterm [[$block findInst [get_full_name $cell]] findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set core_leaves [[$driver getInst] getName] 1
    }
}

# A leaf counts only if no clock gate lies between it and the root.
proc ungated {inst} {
    while {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set inst [$driver getInst]
    }
    return [expr {![string match ICG* [[$inst getMaster] getName]]}]
}
dict for {name unused} $core_leaves {
    if {![ungated [$block findInst $name]]} {
        dict unset core_leaves $name
    }
}

set macro_leaves {}
dict for {gate_name hook} $macro_gates {
    lassign $hook inst clock_iterm
    set gate [$block findInst $gate_name]
    lassign [centre_of $clock_iterm] pin_x pin_y

    set leaves {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set flop [driving_flop [$iterm getNet]]
        if {$flop ne "NULL"} {
            dict set leaves [[[$flop findITerm CLK] getNet] getName] 1
        }
    }
    set nearest ""
    set best 1e9
    foreach name [dict keys $leaves] {
        set driver [[[$block findNet $name] getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [location_of $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $driver
        }
    }
    if {$nearest eq ""} {
        error "[$inst getName]: no port flop on a buffered leaf"
    }
    # Where the port flops' leaves lie far from the pin, the long wire to the gate slowed the edge on the whole leaf
    # net; the macros hung 60 to 74 um away were among the latest core sinks (r18). The gate then hangs on the parent
    # of the nearest ungated leaf, which the tree holds within its skew of the port flops.
    if {$best > $far_leaf} {
        foreach name [dict keys $core_leaves] {
            set driver [$block findInst $name]
            lassign [location_of $driver] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $driver
            }
        }
    }
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]

    set macro_box [$inst getBBox]
    set west [expr {$pin_x < [ord::dbu_to_microns [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]]}]
    place_at $gate [expr {$west ? $pin_x - 2.0 : $pin_x + 1.0}] $pin_y

    lappend macro_leaves [format "%s %s %s %.1f um" [$inst getName] $gate_name [$nearest getName] $best]
}

# CLOCK CELLS OUT OF THE CHANNEL MOUTHS
# The rails in a channel between two macros reach the grid only through the stacks of the one or two M9 straps that
# cross it. Clock gates and buffers that the tree puts within 15 um of a channel's mouth drew the VSS drop at the
# mouth of the channel between burst buffers 6 and 7 to 3.53% (r18). Each of them moves out past the mouth, except
# the SRAM gates and the buffers whose loads all lie in the channel.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
}

# The rows of the macros on both sides, if a point lies in a channel of at most 14 um between them.
proc channel_of {x y} {
    global macro_boxes
    set left ""
    set right ""
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$y < $y1 || $y > $y2} continue
        if {$x2 <= $x && $x - $x2 < 14.0} { set left [list $y1 $y2] }
        if {$x1 >= $x && $x1 - $x < 14.0} { set right [list $y1 $y2] }
    }
    if {$left eq "" || $right eq ""} {
        return ""
    }
    return $left
}

set mouth_zone 15.0
set core_middle [expr {($core_bottom + $core_top) / 2}]
set moved_clock_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && ![string match clkbuf_* [$inst getName]]} continue
    if {[dict exists $macro_gates [$inst getName]]} continue
    lassign [location_of $inst] x y
    set band [channel_of $x $y]
    if {$band eq ""} continue
    lassign $band band_bottom band_top
    if {$band_bottom > $core_middle ? $y > $band_bottom + $mouth_zone : $y < $band_top - $mouth_zone} continue
    set outside 0
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && [channel_of {*}[location_of [$iterm getInst]]] eq ""} {
            incr outside
        }
    }
    if {!$outside && ![string match ICG* $master]} continue
    place_at $inst $x [expr {$band_bottom > $core_middle ? $band_bottom - 3.0 : $band_top + 3.0}]
    incr moved_clock_cells
}

detailed_placement
estimate_parasitics -placement

# TREE AS BUILT
set_propagated_clock [all_clocks]
report_clock_trees $::env(FLOW_OUTPUT)_tree.txt
set report [open $::env(FLOW_OUTPUT)_tree.txt a]
puts $report "macro, its clock gate, leaf buffer beside which the gate hangs, distance"
puts $report [join $macro_leaves \n]
puts $report "clock cells moved out of channel mouths: $moved_clock_cells"
close $report

# PORT BUDGETS
# The AHB and stream budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_touch [concat [lmap net $held_nets { $net getName }] [lmap inst $held_insts { $inst getName }]]

# REPAIR
# Setup is repaired at the slow corner and hold at the fast one, where the SRAM inputs need about 50 ps each. The
# hold margin allows for the difference between these estimates and extracted wires.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report [open $::env(FLOW_OUTPUT)_timing.txt w]
puts $report "stage cts"
foreach {label command} {
    setup {report_worst_slack -max}
    setup_tns {report_tns -max}
    hold {report_worst_slack -min}
    hold_tns {report_tns -min}
    area {report_design_area}
} {
    with_output_to_variable text $command
    puts $report "$label: [string trim $text]"
}
close $report
report_clock_skew > $::env(FLOW_OUTPUT)_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(FLOW_OUTPUT)_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(FLOW_OUTPUT)_hold.txt
write_def $::env(FLOW_OUTPUT).def

# The tree as repaired; this takes the derates off, so it comes last.
report_clock_trees $::env(FLOW_OUTPUT)_clocks.txt

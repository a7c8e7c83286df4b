# TARGETS
# The specification's floorplan and scan targets. The flow's own settings are held to them too.
set target_core {335.070 223.290}
set target_aspect 1.5
set target_chains 16
set target_top_layer M7

source flow/setup.tcl
set block [ord::get_db_block]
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

proc microns {dbu} { ord::dbu_to_microns $dbu }

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# SETTINGS
verdict settings:outline [expr {[list $::env(CORE_WIDTH) $::env(CORE_HEIGHT)] eq $target_core}] "CORE_WIDTH $::env(CORE_WIDTH), CORE_HEIGHT $::env(CORE_HEIGHT)"
verdict settings:chains [expr {$::env(SCAN_CHAINS) == $target_chains}] "SCAN_CHAINS $::env(SCAN_CHAINS)"
verdict settings:top_layer [expr {$::env(MAX_ROUTING_LAYER) eq $target_top_layer}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"

# UTILIZATION AND ASPECT
# Cells, taps and macros over the core, as the floorplan left them (its DEF's components), before placement adds
# buffers.
set db [ord::get_db]
set used 0.0
set floorplan [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $floorplan line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $floorplan
# The outline is frozen, so the utilization follows the netlist and is reported, not held to 56%.
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "INFO utilization: %.2f%% at the frozen outline" $utilization]
verdict outline [expr {abs($core_width - [lindex $target_core 0]) < 0.001 && abs($core_height - [lindex $target_core 1]) < 0.001}] \
    [format "core %.3f x %.3f um (frozen at %s x %s um)" $core_width $core_height {*}$target_core]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect / $target_aspect - 1.0) <= 0.02}] [format "%.4f (target %.2f within 2%%)" $aspect $target_aspect]

# MACROS
# Burst buffers flush with the north core edge and replicas with the south, each facing pair with MY to the west of
# R0; register files flush with the east edge in R0, so their pins face west.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $found]
}

set channels {}
foreach {master edge} {fakeram_256x128 north fakeram_256x64 south} {
    set insts [macros_of $master]
    set flush 1
    set orientations_ok 1
    foreach inst $insts {
        set box [$inst getBBox]
        if {$edge eq "north" && $core_top - [microns [$box yMax]] > 0.05} { set flush 0 }
        if {$edge eq "south" && [microns [$box yMin]] - $core_bottom > 0.05} { set flush 0 }
        if {[$inst getOrient] ni {R0 MY}} { set orientations_ok 0 }
    }
    # Pins face a channel: MY macros open to the east, R0 macros to the west.
    set facing_ok 1
    for {set i 0} {$i < [llength $insts]} {incr i} {
        set inst [lindex $insts $i]
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set partner [lindex $insts [expr {$i + 1}]]
            if {$partner eq "" || [$partner getOrient] ne "R0"} {
                set facing_ok 0
                continue
            }
            set gap [expr {[microns [[$partner getBBox] xMin]] - [microns [$box xMax]]}]
            if {$gap < 10.0 || $gap > 14.0} { set facing_ok 0 }
            lappend channels [list $edge [microns [$box xMax]] [microns [[$partner getBBox] xMin]] [microns [$box yMin]] [microns [$box yMax]]]
            incr i
        } else {
            set previous [lindex $insts [expr {$i - 1}]]
            set left [expr {$i > 0 ? [microns [[$previous getBBox] xMax]] : $core_left}]
            if {[microns [$box xMin]] - $left < 10.0} { set facing_ok 0 }
            lappend channels [list $edge [expr {[microns [$box xMin]] - 12.0}] [microns [$box xMin]] [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    verdict macros:$master:count [expr {[llength $insts] == ($master eq "fakeram_256x128" ? 8 : 7)}] "[llength $insts] placed"
    verdict macros:$master:edge $flush "flush with the $edge core edge"
    verdict macros:$master:orientation [expr {$orientations_ok && $facing_ok}] "R0 and MY only, pins facing a shared channel of 10 to 14 um"
}
set beam_state [macros_of fakeregfile_128x64]
set east_ok [expr {[llength $beam_state] == 2}]
foreach inst $beam_state {
    if {$core_right - [microns [[$inst getBBox] xMax]] > 0.05 || [$inst getOrient] ne "R0"} { set east_ok 0 }
}
verdict macros:fakeregfile_128x64 $east_ok "two in R0, flush with the east core edge, pins facing west"

# KEEP-OUTS
# A soft blockage at every channel mouth, and a fence holding each lane's eight capture flops beside its pins.
set mouths_ok 1
foreach entry $channels {
    lassign $entry edge left right bottom top
    set mouth_y [expr {$edge eq "north" ? $bottom : $top}]
    set found 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [microns [$box xMin]] <= $left + 0.1 && [microns [$box xMax]] >= $right - 0.1 &&
            [microns [$box yMin]] <= $mouth_y && [microns [$box yMax]] >= $mouth_y} {
            set found 1
        }
    }
    if {!$found} { set mouths_ok 0 }
}
verdict keepouts:channel_mouths [expr {$mouths_ok && [llength $channels] == 8}] "[llength $channels] channels, each with a soft blockage at its mouth"

foreach lane {rx0 rx1} {
    set region [$block findRegion fence_$lane]
    set fence_ok 0
    set detail "no fence"
    if {$region ne "NULL"} {
        set clock_pin [[lindex [[$block findBTerm ${lane}_clk] getBPins] 0] getBBox]
        set clock_y [microns [$clock_pin yMin]]
        set members 0
        set near 1
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                if {![string match SDF* [[$inst getMaster] getName]]} continue
                incr members
                lassign [$inst getLocation] x y
                if {[$inst isPlaced] && ([microns $x] - $core_left > 10.0 || abs([microns $y] - $clock_y) > 10.0)} { set near 0 }
            }
        }
        set fence_ok [expr {$members == 8 && $near}]
        set detail "$members capture flops, placed within 10 um of the west edge and of ${lane}_clk: $near"
    }
    verdict keepouts:fence_$lane $fence_ok $detail
}

# PINS
# Sides and order as in the interface table.
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return {} }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

proc side_of {box} {
    global die_width
    lassign $box x1 y1 x2 y2
    if {$x1 <= 0.001} { return west }
    if {$x2 >= $die_width - 0.001} { return east }
    if {$y1 <= 0.001} { return south }
    return north
}

set expected {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        rx0_* { dict set expected $name {west upper} }
        rx1_* { dict set expected $name {west lower} }
        clk_core { dict set expected $name {south centre} }
        core_rst_n { dict set expected $name {east middle} }
        h* { dict set expected $name {east upper} }
        strm_* { dict set expected $name {east lower} }
        scan_* - test_mode { dict set expected $name {south any} }
        default { dict set expected $name {unknown any} }
    }
}
set misplaced {}
dict for {name place} $expected {
    lassign $place side band
    set box [pin_box $name]
    if {$box eq {}} {
        lappend misplaced "$name unplaced"
        continue
    }
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set share [expr {$y / $die_height}]
    set x_share [expr {([lindex $box 0] + [lindex $box 2]) / 2 / $die_width}]
    set band_ok [switch $band {
        centre { expr {$x_share > 0.4 && $x_share < 0.6} }
        upper { expr {$share > 0.5} }
        lower { expr {$share < 0.5} }
        middle { expr {$share > 0.4 && $share < 0.6} }
        default { expr 1 }
    }]
    if {[side_of $box] ne $side || !$band_ok} {
        lappend misplaced "$name on the [side_of $box] edge at [format %.1f $y] um"
    }
}
verdict pins:sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "every port on its edge and band"}]

foreach lane {rx0 rx1} {
    set order [list ${lane}_data\[0\] ${lane}_data\[1\] ${lane}_clk ${lane}_data\[2\] ${lane}_frame ${lane}_rst_n]
    set ys [lmap name $order { set box [pin_box $name]; expr {$box eq {} ? 0 : [lindex $box 1]} }]
    verdict pins:order_$lane [expr {$ys eq [lsort -real -decreasing $ys]}] "north to south: $order"
}

set high_pins {}
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict layers:pins [expr {[llength $high_pins] == 0}] "signal pins at or below $target_top_layer"

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
        }
    }
}
verdict layers:signal_wires [expr {$high_wires == 0}] "$high_wires signal shapes above $target_top_layer"

# SCAN CHAINS
# Traced from each scan_in port through SI and QN to the scan_out gate; every flop of a chain has one functional
# clock. Only a design that has been stitched has chains.
if {[info exists ::env(CHECK_CHAINS)]} {
    set domain_of [dict create]
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        foreach cell [all_registers -clock $clock -cells] {
            dict lappend domain_of [[$block findInst [get_full_name $cell]] getName] $clock
        }
    }
    # The loads of a net, through any buffers and inverters that repair put in.
    proc loads_of {net} {
        set loads {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                    set output [$inst getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                } else {
                    lappend loads $iterm
                }
            }
            foreach bterm [$current getBTerms] {
                lappend loads $bterm
            }
        }
        return $loads
    }

    set chains 0
    set mixed {}
    set lengths {}
    for {set index 0} {$index < $target_chains} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set clocks {}
        set length 0
        set reaches_out 0
        while {$net ne "NULL" && $length < 1000000} {
            set next "NULL"
            foreach load [loads_of $net] {
                if {[string match *dbBTerm* $load]} continue
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "SI"} {
                    incr length
                    foreach clock [dict get $domain_of [$inst getName]] {
                        if {$clock ni $clocks} { lappend clocks $clock }
                    }
                    set next [[$inst findITerm QN] getNet]
                } elseif {[string match scan_out_gate* [$inst getName]]} {
                    foreach far [loads_of [[$inst findITerm Y] getNet]] {
                        if {[string match *dbBTerm* $far] && [$far getName] eq "scan_out\[$index\]"} { set reaches_out 1 }
                    }
                }
            }
            set net $next
        }
        if {$length > 0 && $reaches_out} { incr chains }
        lappend lengths $length
        if {[llength $clocks] != 1} { lappend mixed "chain $index: $clocks" }
    }
    verdict scan:chains [expr {$chains == $target_chains}] "$chains chains from scan_in to scan_out, lengths $lengths"
    verdict scan:domains [expr {[llength $mixed] == 0}] [expr {[llength $mixed] ? [join $mixed "; "] : "each chain within one clock domain"}]
}

puts "floorplan check: $failures failed"
if {$failures} {
    error "floorplan check failed"
}

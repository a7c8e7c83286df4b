# DOMAINS
# Each scan flop belongs to the functional clock that reaches it under the functional case analysis; the
# reset synchronizers' cells are no scan flops and stay out.
set chain_count $::env(SCAN_CHAINS)
set domains {}
set domain_of [dict create]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set members {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain_of [$inst getName]]} {
            error "[$inst getName] is clocked by [dict get $domain_of [$inst getName]] and $clock"
        }
        dict set domain_of [$inst getName] $clock
        lappend members $inst
    }
    if {[llength $members]} {
        dict set domains $clock $members
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $domain_of [$inst getName]]} {
            error "scan flop [$inst getName] has no functional clock"
        }
    }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes, through buffers and inverters only, from a flop of another domain is a synchronizer's first
# stage. No chain may end on one.
proc driver_flop {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            return ""
        }
        set net [[lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
    }
    return ""
}

set first_stages {}
dict for {name clock} $domain_of {
    set source [driver_flop [[$block findInst $name] findITerm D]]
    if {$source ne "" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
        lappend first_stages $name
    }
}

# ALLOTMENT
# Each domain gets one chain, and the rest go by flop count, largest remainder first.
set allotted [dict create]
set remainders {}
set spare [expr {$chain_count - [dict size $domains]}]
set left $spare
dict for {clock members} $domains {
    set share [expr {double([llength $members]) * $spare / $scan_flops}]
    dict set allotted $clock [expr {1 + int(floor($share))}]
    incr left [expr {-int(floor($share))}]
    lappend remainders [list $clock [expr {$share - floor($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$left <= 0} break
    dict incr allotted [lindex $entry 0]
    incr left -1
}
if {$spare < 0 || $left != 0} {
    error "cannot allot $chain_count chains to [dict size $domains] domains"
}

# ORDER BY LOCATION
# A domain's flops are cut into vertical strips, one per chain, and each strip is walked in rows of 10 um, turning
# at each row end. Falling-edge flops (the lane capture flops, SDFL) lead the first chain of their domain, straight
# after scan_in, so that no shift stage is lost between the two edges. They are found by their cell, because the
# timer's names of bus bits do not compare equal with the database's escaped names.
proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

set row_pitch [ord::microns_to_dbu 10.0]
set chains {}
dict for {clock members} $domains {
    set falling {}
    set rising {}
    foreach inst $members {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set falling [lsort -integer -command {apply {{a b} { expr {[y_of $a] - [y_of $b]} }}} $falling]
    set by_x [lsort -integer -command {apply {{a b} { expr {[x_of $a] - [x_of $b]} }}} $rising]
    set strips [dict get $allotted $clock]
    set size [expr {int(ceil(double([llength $by_x]) / $strips))}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set keyed [lmap inst $part {
            set row [expr {[y_of $inst] / $row_pitch}]
            set key [expr {$row % 2 ? -[x_of $inst] : [x_of $inst]}]
            list $row $key $inst
        }]
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
        if {$strip == 0} {
            set ordered [concat $falling $ordered]
        }

        # Move a synchronizer first stage off the end of the chain.
        for {set end [expr {[llength $ordered] - 1}]} {$end > 0} {incr end -1} {
            if {[[lindex $ordered $end] getName] ni $first_stages} break
        }
        if {$end != [llength $ordered] - 1} {
            set last [lindex $ordered $end]
            set ordered [concat [lreplace $ordered $end $end] [list $last]]
        }
        lappend chains [list $clock $ordered]
    }
}

# STITCH
# Chains take scan ports in the order of their position along the south edge. SDFH and SDFL have only QN, so each
# stage shifts the complement of the one before. scan_out is gated with scan_en, so it stays low, as in the RTL,
# outside shift.
proc pin_x {name} {
    [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox] xMin
}
set by_position [lsort -real -index 1 [lmap chain $chains {
    set xs [lmap inst [lindex $chain 1] { x_of $inst }]
    list $chain [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}]]
set keyed_ports {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend keyed_ports [list "scan_in\[$index\]" [pin_x "scan_in\[$index\]"]]
}
set scan_in_ports [lmap entry [lsort -integer -index 1 $keyed_ports] { lindex $entry 0 }]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
foreach entry $by_position port $scan_in_ports {
    lassign [lindex $entry 0] clock flops
    regexp {\[([0-9]+)\]} $port -> index

    set input [$block findBTerm $port]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $port]
        $input connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
    }

    set output [$block findBTerm "scan_out\[$index\]"]
    set output_net [$output getNet]
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[llength [lmap term [$tie getITerms] { expr {[$term getNet] ne "NULL" && [$term isOutputSignal] ? $term : [continue]} }]] == 0} {
            odb::dbInst_destroy $tie
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $output_net

    puts $chain_file "chain $index $clock [llength $flops]"
    foreach inst $flops {
        puts $chain_file "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $chain_file
global_connect
puts "scan stitch: [llength $chains] chains over [dict size $domains] domains, $scan_flops flops"

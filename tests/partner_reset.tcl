set own_syncs {u_reset_sync_core u_reset_sync_hclk u_reset_sync_rx0 u_reset_sync_rx1}
set partner_syncs {u_reset_sync_h2c u_reset_sync_r02c u_reset_sync_r12c u_reset_sync_c2h u_reset_sync_c2r0 u_reset_sync_c2r1}
set out $::env(PARTNER_OUT)
set failures 0

proc fail {text} {
    global failures
    puts "PARTNER RESET FAIL: $text"
    incr failures
}

# Names of the objects that a selection holds, without the module prefix
proc query {selection} {
    global out
    yosys tee -q -o $out/query.txt select -list {*}$selection
    set channel [open $out/query.txt]
    set names {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^ranging_rx/(\S+)$} [string trim $line] -> name]} {
            lappend names $name
        }
    }
    close $channel
    return $names
}

proc cell_text {cell} {
    global out
    yosys tee -q -o $out/cell.txt dump ranging_rx/$cell
    set channel [open $out/cell.txt]
    set text [read $channel]
    close $channel
    return $text
}

# Type, clock wire and source line of a cell
proc describe {cell} {
    set text [cell_text $cell]
    set type ?
    set clock ?
    set source ?
    regexp {cell (\S+) } $text -> type
    regexp {connect \\CLK \\?(\S+)} $text -> clock
    regexp {attribute \\src "([^"]+)"} $text -> source
    return [list $type $clock $source]
}

proc loads {wire} {
    return [query [list w:$wire %co1 w:* %d]]
}

proc outputs {cell} {
    return [query [list ranging_rx/$cell %co1 c:* %d]]
}

# DESIGN
# Scan bypass off, so that the synchronizer output muxes fold away.
yosys read_slang --top ranging_rx {*}$::env(PARTNER_RTL)
yosys proc
yosys flatten
yosys connect -set test_mode 1'b0
yosys opt_expr -full
yosys opt_clean
yosys opt_expr -full
yosys opt_clean

# SYNCHRONIZERS
# Every asynchronous flop must belong to a listed synchronizer.
set async_cells [query {t:$adff t:$aldff t:$adffe t:$aldffe t:$dffsr %u %u %u %u}]
set owned [dict create]
foreach cell $async_cells {
    set owner {}
    foreach wire [outputs $cell] {
        foreach sync [concat $own_syncs $partner_syncs] {
            if {[string match $sync.* $wire]} {
                set owner $sync
            }
        }
    }
    if {$owner eq {}} {
        fail "asynchronous flop $cell ([lindex [describe $cell] 2]) belongs to no listed reset synchronizer"
    } else {
        dict lappend owned $owner $cell
    }
}
puts "asynchronous flops: [llength $async_cells]"

# PARTNER RESETS
# The asynchronous flops of a partner-domain synchronizer may reach only each other and plain flops of their own
# clock, and those plain flops only further plain flops of that clock.
foreach sync $partner_syncs {
    if {![dict exists $owned $sync]} {
        fail "$sync: no asynchronous flop"
        continue
    }
    set async_own [dict get $owned $sync]
    set clock [lindex [describe [lindex $async_own 0]] 1]
    set stage_wires {}
    foreach cell $async_own {
        lappend stage_wires {*}[outputs $cell]
    }
    for {set stage 1} {$stage <= 2} {incr stage} {
        set next_wires {}
        foreach wire $stage_wires {
            foreach cell [loads $wire] {
                if {$stage == 1 && [lsearch -exact $async_own $cell] >= 0} {
                    continue
                }
                lassign [describe $cell] type load_clock source
                if {$type ne "\$dff"} {
                    fail "$sync: retiming stage $stage is $type at $source, not a plain flop"
                } elseif {$load_clock ne $clock} {
                    fail "$sync: retiming stage $stage at $source is clocked by $load_clock, not $clock"
                } else {
                    lappend next_wires {*}[outputs $cell]
                }
            }
        }
        if {[llength $next_wires] == 0} {
            fail "$sync: no flop at retiming stage $stage"
        }
        set stage_wires [lsort -unique $next_wires]
    }
    puts "$sync: clock $clock, retimed output [join $stage_wires {, }]"
}

if {$failures == 0} {
    puts "PARTNER RESET PASS"
} else {
    puts "PARTNER RESET FAIL: $failures faults"
    exit 1
}

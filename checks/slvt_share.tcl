set check slvt-share
source checks/common.tcl

# CELL COUNT
# Standard cells by threshold voltage, from the master's suffix. Macros, taps and fill (filler and decap cells) are
# left out. A master with any other suffix cannot be counted, so it fails the check.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set left_out [dict create macros 0 taps 0 fill 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr left_out macros
    } elseif {[string match TAPCELL* $name]} {
        dict incr left_out taps
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        dict incr left_out fill
    } elseif {[string match *_SL $name]} {
        dict incr counts SLVT
    } elseif {[string match *_L $name]} {
        dict incr counts LVT
    } elseif {[string match *_R $name]} {
        dict incr counts RVT
    } else {
        lappend unknown $name
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set detail "$cells standard cells; left out [dict get $left_out macros] macros, [dict get $left_out taps] taps, [dict get $left_out fill] fill"
if {[llength $unknown]} {
    append detail "; [llength $unknown] of no known threshold voltage ([join [lrange [lsort -unique $unknown] 0 4] {, }])"
}
verdict cells [expr {$cells > 0 && [llength $unknown] == 0}] $detail
if {$cells == 0} {
    finish
}

# SHARES
proc share {vt} {
    global counts cells
    expr {100.0 * [dict get $counts $vt] / $cells}
}
set limit 32.0
verdict slvt_share [expr {[share SLVT] <= $limit}] [format "SLVT %.1f%% (limit %.0f%%), LVT %.1f%%, RVT %.1f%%; %d, %d and %d cells" \
    [share SLVT] $limit [share LVT] [share RVT] [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT]]

finish

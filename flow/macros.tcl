set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macro instances of one master, in order of instance name.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Rounds a coordinate onto a grid counted from the die origin.
proc on_grid {value pitch direction} {
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [format %.3f [expr {$steps * $pitch}]]
}

# Their pins all lie on the west edge (M4); MY turns them east. Macros stand on the M4 track grid (0.048 um) in y
# and on the site grid in x, flush with a core edge.
set track_pitch 0.048
set west_region 50.0
set east_region 40.0
set channel 12.0

# BAND LAYOUT
# A band is a row of units along one core edge: a facing pair (MY, channel, R0) or a single macro with its channel
# to the west (channel, R0). Units are spread evenly between the west and east regions.
proc band_units {insts} {
    set units {}
    for {set i 0} {$i < [llength $insts]} {incr i 2} {
        lappend units [lrange $insts $i [expr {$i + 1}]]
    }
    return $units
}

proc unit_width {unit} {
    global channel
    set width $channel
    foreach inst $unit {
        set width [expr {$width + [width_of $inst]}]
    }
    return $width
}

proc place_band {insts edge} {
    global core_left core_right core_bottom core_top west_region east_region channel track_pitch site_width
    global channels
    set units [band_units $insts]
    set used 0.0
    foreach unit $units {
        set used [expr {$used + [unit_width $unit]}]
    }
    set start [expr {$core_left + $west_region}]
    set stop [expr {$core_right - $east_region}]
    set gap [expr {[llength $units] > 1 ? ($stop - $start - $used) / ([llength $units] - 1) : 0.0}]
    if {$gap < 0} {
        set gap 0.0
        set start [expr {$stop - $used}]
    }
    set x $start
    foreach unit $units {
        set first [lindex $unit 0]
        set height [height_of $first]
        if {$edge eq "north"} {
            set y [on_grid [expr {$core_top - $height}] $track_pitch down]
        } else {
            set y [on_grid $core_bottom $track_pitch up]
        }
        set x [on_grid $x $site_width up]
        if {[llength $unit] == 2} {
            place_macro -macro_name [$first getName] -location [list $x $y] -orientation MY -exact
            set channel_left [expr {$x + [width_of $first]}]
            set second [lindex $unit 1]
            set x [on_grid [expr {$channel_left + $channel}] $site_width up]
            place_macro -macro_name [$second getName] -location [list $x $y] -orientation R0 -exact
            lappend channels [list $edge $channel_left $x $y [expr {$y + $height}]]
            set x [expr {$x + [width_of $second] + $gap}]
        } else {
            set channel_left $x
            set x [on_grid [expr {$x + $channel}] $site_width up]
            place_macro -macro_name [$first getName] -location [list $x $y] -orientation R0 -exact
            lappend channels [list $edge $channel_left $x $y [expr {$y + $height}]]
            set x [expr {$x + [width_of $first] + $gap}]
        }
    }
}

# NORTH BAND
# Eight burst buffers in four facing pairs on the north core edge.
set channels {}
place_band [macros_of fakeram_256x128] north

# SOUTH BAND
# Seven replica stores on the south core edge: three facing pairs and one single macro.
place_band [macros_of fakeram_256x64] south

# BEAM STATE
# Both register files sit on the east core edge in R0, so their pins face the loop processor to the west. The gap
# between them at mid-height leaves the clk_core pin a straight way in.
set pin_gap 6.0
set middle [expr {($core_bottom + $core_top) / 2}]
set beam_state [macros_of fakeregfile_128x64]
foreach inst $beam_state side {above below} {
    set x [expr {floor(($core_right - [width_of $inst]) * 1000) / 1000}]
    if {$side eq "above"} {
        set y [on_grid [expr {$middle + $pin_gap / 2}] $track_pitch up]
    } else {
        set y [on_grid [expr {$middle - $pin_gap / 2 - [height_of $inst]}] $track_pitch down]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# Each register file pin is a 24 nm square beside the macro's own M4 supply stripes. A wire that drops onto one
# from M5 needs an M4 patch for the minimum area, and the patch runs into those stripes, so M5 is blocked along
# the pin edge and every wire comes in on M4 from the west.
set pin_edge_block [ord::microns_to_dbu 1.0]
foreach inst $beam_state {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer M5] \
        [expr {[$box xMin] - $pin_edge_block}] [$box yMin] [expr {[$box xMin] + $pin_edge_block}] [$box yMax]
}

foreach inst [concat [macros_of fakeram_256x128] [macros_of fakeram_256x64] $beam_state] {
    $inst setPlacementStatus FIRM
}

# CHANNEL MOUTHS
# Soft blockages where each channel opens onto the middle strip keep the global placer from filling the mouth, which
# all the channel's nets pass through. The port flops still go deep inside the channel, beside the pins.
set mouth_depth 5.0
foreach entry $channels {
    lassign $entry edge left right bottom top
    if {$edge eq "north"} {
        set y1 [expr {$bottom - $mouth_depth}]
        set y2 [expr {$bottom + 2.0}]
    } else {
        set y1 [expr {$top - 2.0}]
        set y2 [expr {$top + $mouth_depth}]
    }
    set mouth [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $y1] \
                   [ord::microns_to_dbu $right] [ord::microns_to_dbu $y2]]
    $mouth setSoft
}

# A soft blockage in front of the register files' pins keeps the global placer back, to leave room for their wires
# and hold buffers. The strip stops 1 um short of the macro, clear of the row end caps.
foreach inst $beam_state {
    set box [$inst getBBox]
    set front [odb::dbBlockage_create $block [expr {[$box xMin] - [ord::microns_to_dbu 5.0]}] [$box yMin] \
                   [expr {[$box xMin] - [ord::microns_to_dbu 1.0]}] [$box yMax]]
    $front setSoft
}

# LEGALITY
# Every macro lies inside the core, on the manufacturing grid, in a standard orientation, and overlaps no other.
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        error "macro [$inst getName] has orientation [$inst getOrient]"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend placed $inst
}

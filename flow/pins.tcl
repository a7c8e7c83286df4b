set core_height [expr {$core_top - $core_bottom}]
set core_width [expr {$core_right - $core_left}]

# Expands a bus written as name[msb:lsb] into its bits, most significant first.
proc bits {word} {
    if {![regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $word -> name msb lsb]} {
        return [list $word]
    }
    set expanded {}
    for {set i $msb} {$i >= $lsb} {incr i -1} {
        lappend expanded "$name\[$i\]"
    }
    return $expanded
}

# Places ports one after the other along an edge, from a start point at a fixed pitch, on the layer's tracks.
proc place_row {ports edge start pitch layer} {
    set position $start
    foreach word $ports {
        foreach port [bits $word] {
            switch $edge {
                west { set location [list 0 $position] }
                east { set location [list $::die_width $position] }
                south { set location [list $position 0] }
            }
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
            set position [expr {$edge eq "south" ? $position + $pitch : $position - $pitch}]
        }
    }
}

proc count_bits {ports} {
    set count 0
    foreach word $ports {
        incr count [llength [bits $word]]
    }
    return $count
}

# WEST: LANES
# Each lane's pins sit together, north to south in the order of the interface table, so the forwarded clock lies
# between its data pins; lane 0 in the upper half, lane 1 in the lower.
set lane_pitch 0.96
set lane_ports {
    rx0 {rx0_data[0] rx0_data[1] rx0_clk rx0_data[2] rx0_frame rx0_rst_n}
    rx1 {rx1_data[0] rx1_data[1] rx1_clk rx1_data[2] rx1_frame rx1_rst_n}
}
set lane_centre [dict create rx0 [expr {$core_bottom + 0.75 * $core_height}] rx1 [expr {$core_bottom + 0.25 * $core_height}]]
dict for {lane ports} $lane_ports {
    set start [expr {[dict get $lane_centre $lane] + 2.5 * $lane_pitch}]
    place_row $ports west $start $lane_pitch M4
}

# EAST: HOST, CORE RESET, STREAM
# AHB in the upper 40% of the edge, the core reset at mid-height between the beam-state register files, the
# stream in the lower 40%.
set host_ports {hclk hresetn hsel haddr[15:0] htrans[1:0] hwrite hsize[2:0] hwdata[31:0] hready hrdata[31:0] hreadyout hresp}
set host_top [expr {$core_top - 1.0}]
set host_pitch [on_grid [expr {0.4 * $core_height / [count_bits $host_ports]}] $track_pitch down]
place_row $host_ports east $host_top $host_pitch M4

place_row {core_rst_n} east [expr {$middle - 0.48}] 0.96 M4

set stream_ports {strm_data[63:0] strm_valid strm_ready}
set stream_top [expr {$core_bottom + 0.4 * $core_height}]
set stream_pitch [on_grid [expr {0.4 * $core_height / [count_bits $stream_ports]}] $track_pitch down]
place_row $stream_ports east $stream_top $stream_pitch M4

# SOUTH: CORE CLOCK AND SCAN
# Pins go into the free spans of the south band, outside the replica macros and their channels.
set taken {}
foreach inst [macros_of fakeram_256x64] {
    set box [$inst getBBox]
    lappend taken [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
foreach entry $channels {
    lassign $entry edge left right
    if {$edge eq "south"} {
        lappend taken [list $left $right]
    }
}

proc free_spans {taken} {
    global core_left core_right
    set spans {}
    set free_from [expr {$core_left + 1.0}]
    foreach interval [lsort -real -index 0 $taken] {
        lassign $interval left right
        if {$left - $free_from > 2.0} {
            lappend spans [list $free_from [expr {$left - 1.0}]]
        }
        set free_from [expr {max($free_from, $right + 1.0)}]
    }
    if {$core_right - 1.0 - $free_from > 2.0} {
        lappend spans [list $free_from [expr {$core_right - 1.0}]]
    }
    return $spans
}

# clk_core enters at the free point nearest the middle of the south edge, the shortest way to its mux at the
# centre of the core, where its tree starts: about 112 um against 168 um from the east edge.
set centre [expr {($core_left + $core_right) / 2}]
set clock_x ""
foreach span [free_spans $taken] {
    lassign $span left right
    set x [on_grid [expr {min(max($centre, $left + 1.0), $right - 1.0)}] $track_pitch down]
    if {$clock_x eq "" || abs($x - $centre) < abs($clock_x - $centre)} {
        set clock_x $x
    }
}
place_row {clk_core} south $clock_x 1.0 M5
lappend taken [list [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]]

set scan_ports {scan_clk scan_en test_mode scan_in[15:0] scan_out[15:0]}
set spans [free_spans $taken]
set free_length 0.0
foreach span $spans {
    set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
}
set scan_bits [lmap word $scan_ports { bits $word }]
set scan_bits [concat {*}$scan_bits]
set scan_pitch [on_grid [expr {min(2.0, $free_length / ([llength $scan_bits] + [llength $spans]))}] $track_pitch down]
set next 0
foreach span $spans {
    lassign $span left right
    set count [expr {int(($right - $left) / $scan_pitch)}]
    set chunk [lrange $scan_bits $next [expr {$next + $count - 1}]]
    if {[llength $chunk]} {
        place_row $chunk south [expr {$left + $scan_pitch / 2}] $scan_pitch M5
    }
    incr next [llength $chunk]
}
if {$next < [llength $scan_bits]} {
    error "the south edge has room for $next of [llength $scan_bits] scan pins"
}

# CAPTURE FENCES
# Each lane's eight capture flops are fenced in a box at the west core edge beside the lane's pins, so that the
# forwarded clock reaches them over one short branch.
set fence_depth 6.0
dict for {lane ports} $lane_ports {
    set low 1e9
    set high -1e9
    foreach port $ports {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
        set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
    }
    set y1 [expr {$core_bottom + floor(($low - 1.0 - $core_bottom) / $row_height) * $row_height}]
    set y2 [expr {$core_bottom + ceil(($high + 1.0 - $core_bottom) / $row_height) * $row_height}]
    set region [odb::dbRegion_create $block fence_$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu [expr {$core_left + $fence_depth}]] [ord::microns_to_dbu $y2]
    set group [odb::dbGroup_create $region fence_$lane]
    set members 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach register {rise_data_q rise_frame_q fall_data_q fall_frame_q} {
            if {[string match "u_lane_${lane}?${register}*" $name]} {
                $group addInst $inst
                incr members
            }
        }
    }
    if {$members != 8} {
        error "lane $lane has $members capture flops, not 8"
    }
}

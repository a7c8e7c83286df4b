source flow/setup.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

# CELL AREA
# Each flop counts at the area of the scan twin it gets after the floorplan, and macros at their LEF size, for the
# report below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [regsub {^DFF([HL])QNx([0-9])} [$master getName] {SDF\1x\2}]
    if {$twin ne [$master getName]} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {[ord::dbu_to_microns [$twin_master getWidth]] * [ord::dbu_to_microns [$twin_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The core was sized for release 1.0's scan netlist at 56% utilization and a 1.5:1 aspect, and is frozen with the
# RTL, so that later releases drop into the same place. The margin leaves room for the pins' wiring at the die edge.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# MACROS, PINS, TAPS
source flow/macros.tcl
source flow/pins.tcl

# Rows shorter than a tap pitch beside macros are dropped, so that every cell keeps a tap within 30 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.5 -halo_width_y 0.5 -row_min_width 5

# POWER GRID
source flow/pdn.tcl

# REPORT
set report [open $::env(FLOW_OUTPUT)_floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect %.4f" [expr {$core_width / $core_height}]]
close $report

# SCAN
source flow/scan_swap.tcl

write_def $::env(FLOW_OUTPUT).def

# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, joined by via stacks to vertical M9 straps. M3 to M8 hold only the stacks'
# landings, so M3 to M7 stay free for signals. The M9 straps are the block's supply pins. No M8 strap runs over the
# rows: parallel to the rails, it would cover rails of the other net and cut them off from M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# The default via arrays break the cut spacing of V6 and V8; this cut pitch keeps both legal. A stack as wide as
# the strap lands on M7 wider than its 640 nm limit, so each stack keeps four cuts a layer: 374 nm on M7 and
# 366 nm on M5, neither an even multiple of the layer's minimum width. Each stack carries one rail's current over
# half a strap pitch, about 20 uA.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4

# MACRO GRIDS
# Each SRAM and register file has horizontal M4 supply stripes across its full width. Vertical M5 straps cross
# them, and horizontal M8 straps over the macro meet both the M5 straps and the M9 straps that cross the macro,
# which the 8 um pitch guarantees for the narrowest macro (8.36 um). A stack from M4 straight to a parallel M8
# strap would land on M7 as long as their overlap, many times the layer's 640 nm limit.
# The M5 straps stand 1.5 um or more inside either edge: a via stack at the end of a stripe, 24 nm from the
# signal pins, leaves the router no legal way into the pins.
# Each M5 to M8 stack keeps six rows of cuts, so that its M6 landing is 444 nm tall against the 640 nm limit of M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.552 -pitch 3.0 -offset 2.0
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# SUPPLY CHECK
# Every supply pin of every instance is on its net.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are not connected"
}

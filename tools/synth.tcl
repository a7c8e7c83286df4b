set flow_variables_only 1
source flow/setup.tcl

set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty -dont_use $dont_use_cells $slow_libraries
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
flow_source $platform_dir/setRC.tcl

# REGISTERS
# Registers keep their RTL names, equal and constant ones included, and store the RTL value and never its
# complement, so that scan, equivalence and the sign-off register check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESET_PORTS)

# RTL
set sources [split [string trim [read [set list_file [open $::env(RTL_LIST)]]]] "\n"]
close $list_file

# Macro models among the sources stay instances of their Liberty cells.
set boxes {}
foreach file $sources {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach master $macro_masters {
        if {[regexp "module\\s+$master\\M" $text]} {
            lappend boxes -blackbox $master
        }
    }
}
read_rtl -top $::env(DESIGN) {*}$boxes {*}$sources

# Clock muxes stay modules of their own: flattened, the lane mux is rebuilt with its output inverted and the
# falling-edge capture flops become rising-edge cells behind that inverter, which skews the capture clock.
set_keep_hierarchy clock_mux

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/1_synth_stages
write_netlist $out/1_synth.v
report_results > $out/1_synth_results.txt
report_cell_usage > $out/1_synth_cells.txt
report_checks -path_count 20 > $out/1_synth_paths.txt

# FIGURES
# Standard cells by threshold flavour, flops and area, without the macros (their area comes from their LEF).
set figures [dict create cells 0 flops 0 area 0.0 macros 0 RVT 0 LVT 0 SLVT 0]
set usage [open $out/1_synth_cells.txt]
set text [read $usage]
# With kept modules the report lists each module and then the whole design: count only the whole.
set whole [string first "=== design hierarchy ===" $text]
if {$whole >= 0} {
    set text [string range $text $whole end]
}
foreach line [split $text "\n"] {
    if {[scan $line "%d %f %s" count area cell] != 3} continue
    if {![string match {*_ASAP7_*} $cell] && $cell ni $macro_masters} continue
    if {$cell in $macro_masters} {
        dict incr figures macros $count
        continue
    }
    dict incr figures cells $count
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {[string match {DFF*} $cell] || [string match {SDF*} $cell]} {
        dict incr figures flops $count
    }
    foreach {suffix flavour} {_R RVT _L LVT _SL SLVT} {
        if {[string match "*$suffix" $cell]} {
            dict incr figures $flavour $count
        }
    }
}
close $usage

set stats [open $out/1_synth_stats.txt w]
puts $stats "cells [dict get $figures cells]"
puts $stats "flops [dict get $figures flops]"
puts $stats "macros [dict get $figures macros]"
puts $stats [format "std_cell_area_um2 %.1f" [dict get $figures area]]
foreach flavour {RVT LVT SLVT} {
    puts $stats [format "%s_pct %.1f" [string tolower $flavour] [expr {100.0 * [dict get $figures $flavour] / [dict get $figures cells]}]]
}
close $stats

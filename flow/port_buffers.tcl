# A port whose net meets anything but one buffer gets a buffer of its own beside its pin, the clock ports an SLVT
# clock buffer. Returns the new buffers.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set clock_ports {clk_core hclk rx0_clk rx1_clk scan_clk}
    set added {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} continue
        if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue

        set port [$bterm getName]
        set cell [expr {$port in $clock_ports ? "BUFx12f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_R"}]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set name [string map {[ _ ] {}} $port]_port
        if {[$bterm getIoType] eq "INPUT"} {
            set buffer [insert_buffer -buffer_cell $cell -location $location -buffer_name $name -net_name $name \
                            -load_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]]
        } else {
            set buffer [insert_buffer -buffer_cell $cell -location $location -buffer_name $name -net_name $name \
                            -net [get_nets [$net getName]]]
        }
        lappend added [$block findInst [get_full_name $buffer]]
    }
    return $added
}

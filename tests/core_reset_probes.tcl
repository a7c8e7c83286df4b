lassign $argv netlist_file output_file
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# REGISTERS OBSERVED
# Bench wire and register name in the netlist.
set probes {
    {request u_ahb_slave.state[2]}
    {request_synced u_reg_bank.u_request_sync.stage2_q}
    {acknowledge u_reg_bank.hs_ack}
    {acknowledge_synced u_ahb_slave.u_ack_sync.stage2_q}
    {core_reset_in_core_n u_reset_sync_core.stage2_q}
    {hclk_reset_in_core_n u_reset_sync_h2c.retimed.stage3_q}
    {hclk_reset_in_hclk_n u_reset_sync_hclk.stage2_q}
    {core_reset_in_hclk_n u_reset_sync_c2h.retimed.stage3_q}
    {unit_request[4] u_reg_bank.corr_host_req}
    {unit_request[3] u_reg_bank.loop_host_req}
    {unit_request[2] u_reg_bank.sched_host_req}
    {unit_request[1] u_reg_bank.stream_host_req}
    {unit_request[0] u_reg_bank.local_done}
    {host_write u_reg_bank.host_write}
}
for {set bit 2} {$bit < 16} {incr bit} {
    lappend probes [list "host_address\[$bit\]" "u_reg_bank.host_addr\[$bit\]"]
}

# First stage of each synchronizer, with the bench's later-edge value and the side it belongs to.
set first_stages {
    {core u_reset_sync_core.stage1_q CORE_IN_CORE}
    {core u_reset_sync_h2c.stage1_q HCLK_IN_CORE}
    {core u_reg_bank.u_request_sync.stage1_q REQUEST_IN_CORE}
    {hclk u_reset_sync_hclk.stage1_q HCLK_IN_HCLK}
    {hclk u_reset_sync_c2h.stage1_q CORE_IN_HCLK}
    {hclk u_ahb_slave.u_ack_sync.stage1_q ACK_IN_HCLK}
}

# NETLIST FLOPS
# Synthesis keeps each register's name, with a suffix after '$', and its polarity, so the bit is the inverse of QN.
# The tie cells of an asynchronous-clear flop carry its name too, so only flops are kept.
set flops [dict create]
set channel [open $netlist_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+((?:SDF|DFF)\w+_ASAP7_75t_\w+)\s+\\(\S+)\s+\(} $line -> master name]} {
        set register [lindex [split $name \$] 0]
        if {[dict exists $flops $register]} {
            dict set flops $register duplicate 1
        } else {
            dict set flops $register [dict create master $master name $name duplicate 0]
        }
    }
}
close $channel

proc flop_name {register} {
    global flops
    if {![dict exists $flops $register]} {
        fail "no flop for $register"
        return ""
    }
    set flop [dict get $flops $register]
    if {[dict get $flop duplicate]} {
        fail "more than one instance named $register"
        return ""
    }
    if {![regexp {^(SDFH|DFFHQN|DFFASRHQN)x\d+_} [dict get $flop master]]} {
        fail "$register is a [dict get $flop master], not a rising-edge flop with QN"
        return ""
    }
    return [dict get $flop name]
}

# PROBE ASSIGNMENTS
set lines {}
foreach probe $probes {
    lassign $probe wire register
    set name [flop_name $register]
    if {$name ne ""} {
        lappend lines "assign $wire = ~dut.\\$name .QN;"
    }
}

# LATER EDGE
set forces(core) {}
set forces(hclk) {}
foreach stage $first_stages {
    lassign $stage side register index
    set name [flop_name $register]
    if {$name ne ""} {
        lappend forces($side) "    force dut.\\$name .QN = ~late_first\[$index\];"
    }
}
lappend lines "" "task automatic force_first_stages(input bit hclk_side, input bit core_side);"
lappend lines "  if (core_side) begin" {*}$forces(core) "  end"
lappend lines "  if (hclk_side) begin" {*}$forces(hclk) "  end"
lappend lines "endtask"

if {$failures} {
    puts "probe list: $failures failed"
    exit 1
}
set channel [open $output_file w]
puts $channel "// Written by tests/core_reset_probes.tcl from $netlist_file"
puts $channel [join $lines \n]
close $channel
puts "probe list: [llength $probes] register bits, [llength $first_stages] first stages"

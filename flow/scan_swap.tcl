# SCAN SWAP
# Every flop becomes its scan twin (DFFHQN to SDFH, DFFLQN to SDFL, same drive), keeping its name, place, group
# and connections; SE goes to scan_en and SI stays open until the chains are stitched. The reset synchronizers'
# asynchronous-reset cells have no scan twin and stay out of the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [regsub {^DFF([HL])QNx([0-9])} [$master getName] {SDF\1x\2}]
    if {$twin_name eq [$master getName]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "[$inst getName]: no scan twin $twin_name"
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}
puts "scan swap: $swapped flops"

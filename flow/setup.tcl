# LIBRARIES
# Flops come from RVT, clock buffers and clock gates from SLVT; logic mixes RVT, LVT and SLVT. The RVT sequential
# library is read first because it sets the units (ps, fF). The SLVT one is read for its clock gate only. The SRAM and
# register file views are typical-only and stand in every corner.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

proc corner_libraries {corner} {
    global lib_dir
    set files [list $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib $lib_dir/asap7sc7p5t_SEQ_SLVT_${corner}_nldm_220123.lib]
    foreach vt {RVT LVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
    }
    return $files
}

set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_libraries [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set slow_libraries [concat [corner_libraries SS] $macro_libraries]
set fast_libraries [concat [corner_libraries FF] $macro_libraries]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                   $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# Cells barred everywhere: the platform's congested small sizes, flops without a scan twin, SLVT flops, and latches
# and clock gates, which only the RTL instantiates.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_SL DHL* DLL*}

# Synthesis reads only the lists above.
if {[info exists flow_variables_only]} {
    return
}

# CORNERS
define_corners slow fast
foreach file $slow_libraries {
    read_liberty -corner slow $file
}
foreach file $fast_libraries {
    read_liberty -corner fast $file
}

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}

# DESIGN
if {[info exists ::env(FLOW_INPUT_DEF)]} {
    read_def $::env(FLOW_INPUT_DEF)
} else {
    read_verilog $::env(FLOW_INPUT_NETLIST)
    link_design $::env(DESIGN)
}
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use_cells

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# RC
# The platform's figures for M1 to M7. M8 and M9 carry only the grid, and get the extraction rules' resistance
# so that the grid can be analysed.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
set_wire_rc -clock -layer M5

# One corner a session: with both corners loaded, the fast view would take the slow clock-to-output.
set flow_variables_only 1
source flow/setup.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

foreach file [concat [corner_libraries $corner] $macro_libraries] {
    read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(FLOW_INPUT_DEF)

# The port budgets count from the mean arrival of the built trees.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# VIEWS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$::env(DESIGN)_$corner.spef
write_timing_model -library_name $::env(DESIGN)_$corner $out/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $out/$::env(DESIGN).lef
    write_sdc -map_hpins $out/$::env(DESIGN)_func.sdc
}

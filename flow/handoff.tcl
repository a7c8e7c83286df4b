set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)

if {$view eq "sdc"} {
    # CONSTRAINTS
    # A mode's constraints as the routing stage reads them, on both corners, extracted wires and the built trees.
    # Each port budget then names the reference pin of the mean clock arrival, and the file needs nothing else.
    source flow/setup.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $out/${design}_[file rootname [file tail $::env(FLOW_SDC)]].sdc
} else {
    # CORNER VIEWS
    # One corner a session: with both corners loaded, the fast view would take the slow clock-to-output.
    set corner $view
    set flow_variables_only 1
    source flow/setup.tcl

    foreach file [concat [corner_libraries $corner] $macro_libraries] {
        read_liberty $file
    }
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    read_def $::env(FLOW_INPUT_DEF)

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    write_spef $out/${design}_$corner.spef

    # The timing model would count the driving cell of the clock ports into every arc, so it is written from the
    # constraints without their driving cells.
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

    if {$corner eq "SS"} {
        write_abstract_lef $out/$design.lef
    }
}

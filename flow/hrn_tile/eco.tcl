source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
read_libraries
set ::clock_tree_built 1
load_stage routed
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
pad_data_inverters
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# placement kept the scan enable tree whole but moved its sinks after it was built, so some leaf nets
# run far; sign-off read their slew 35% above this extraction, so they are held to 70% of the limit
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 30
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build_dir/final.drc.rpt

set fillers {}
foreach flavour {R L SL} {
    foreach cell {FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement
source $::env(WIRING_CHECK_HOOK)

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_figures final
save_stage final

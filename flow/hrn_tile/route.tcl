source [file join [file dirname [info script]] setup.tcl]
read_libraries
load_stage cts
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

global_route -congestion_report_file $build_dir/routed.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build_dir/routed.drc.rpt
# fillers of each threshold flavour, so that every gap matches the implant of its neighbours
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing routed
save_stage routed

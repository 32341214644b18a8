source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
read_libraries
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
pad_data_inverters

# global route stops on overflow, since global_route is not given -allow_congestion
global_route -congestion_report_file $build_dir/routed.congestion.rpt
estimate_parasitics -global_routing
report_stage_figures global_route
repair_timing -setup
repair_timing -hold -hold_margin 4
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_figures global_route_repaired
route_gate 0.05

set route_args [list -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build_dir/routed.drc.rpt]
detailed_route {*}$route_args
set repair_setup_margin 4
set repair_hold_margin 3
source $::env(ROUTED_REPAIR_HOOK)

# the technology LEF carries no antenna rules, so this only confirms that nothing is left
check_antennas

# fill every gap in the rows; decap cells are left out because their M1 obstructions come after the wires
set fillers {}
foreach flavour {R L SL} {
    foreach cell {FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement
source $::env(WIRING_CHECK_HOOK)

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_skew
report_port_registers clk
report_hold_buffers
report_stage_figures routed
save_stage routed

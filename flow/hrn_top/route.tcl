source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
read_libraries {slow fast} $tile_lefs $tile_views
set ::clock_tree_built 1
load_stage cts

# the ingress inputs need about 70 ps of hold delay each, since the port delays count from the mean
# arrival of a 450 ps tree; the delay cells do that in one cell where buffers take three. Only the two
# largest are used: at FF they give 79 and 89 ps per um of width, against 54 for HB1xp67.
unset_dont_use [get_lib_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# global route stops on overflow, since global_route is not given -allow_congestion
global_route -congestion_report_file $build_dir/routed.congestion.rpt
estimate_parasitics -global_routing
report_stage_figures global_route
repair_timing -setup
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_figures global_route_repaired
route_gate 0.05

set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/routed.drc.rpt]
detailed_route {*}$route_args

# repair rounds on the layout tool's own extraction; hold is repaired again in the ECO stage on the
# parasitics that sign-off reads
set repair_setup_margin 12
set repair_hold_margin 2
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
save_stage routed

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
read_libraries
load_stage placed
set_routing_layers -signal M2-M6 -clock M4-M6

# the tree runs on M5 and above, whose resistance is far below the platform's default for clocks;
# LVT buffers keep the insertion delay near 200 ps, so the 5% derates take less of the period
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -max_skew 30
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_port_registers clk
report_hold_buffers
report_stage_figures cts
save_stage cts

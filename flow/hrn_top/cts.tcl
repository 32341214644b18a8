source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
read_libraries {slow fast} $tile_lefs $tile_views
load_stage placed
set_routing_layers -signal M2-M7 -clock M4-M7

# the tree runs on M5 and above, whose resistance is far below the platform's default for clocks;
# LVT buffers keep the insertion delay near 200 ps, so the 5% derates take less of the period
set_wire_rc -clock -layer M5
set tree_options {-root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    -sink_clustering_enable}
set tree_skew 30
source $::env(CLOCK_TREE_HOOK)
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup
# hold is repaired on extracted wires only: the ingress inputs need 60 to 70 ps each against a
# 450 ps tree, and estimates of the tree here and at global route padded them by 30 ps more
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_port_registers clk
report_hold_buffers
report_stage_figures cts
save_stage cts

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_libraries
load_stage pdn
set_routing_layers -signal M2-M6 -clock M4-M6

# room for buffers and the tree above the 62% of cells
set density 0.70
pad_data_inverters
global_placement -density $density

# chains and the scan enable tree follow the first placement, then the cells settle around them;
# the tree is kept as built because timing-driven placement would rebuffer the enable for speed
stitch_scan_chains
build_buffer_tree scan_en BUFx4_ASAP7_75t_R {24 16}
global_placement -incremental -timing_driven -density $density
regroup_tree_sinks scan_en 20 32

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing placed
save_stage placed

# global route probe for congestion; the router's own run comes with route.tcl
global_route -allow_congestion -congestion_report_file $build_dir/placed.congestion.rpt -verbose

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_libraries {slow fast} $tile_lefs $tile_views
load_stage pdn
set_routing_layers -signal M2-M7 -clock M4-M7

set density 0.70
global_placement -density $density

# chains and the scan enable tree follow the first placement, then the cells settle around them;
# the tree is kept as built because timing-driven placement would rebuffer the enable for speed
stitch_scan_chains
build_buffer_tree scan_en BUFx4_ASAP7_75t_R {24 16}
global_placement -incremental -timing_driven -density $density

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

# staging cells per port that stand over their own tile
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set port 0} {$port < $ports} {incr port} {
    set box [[$block findInst u_tile$port] getBBox]
    set inside 0
    set total 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match "g_port\\\[$port\\\].*" $name]} continue
        incr total
        lassign [centre $inst] x y
        if {$x >= [$box xMin] && $x <= [$box xMax]} { incr inside }
    }
    puts "port $port: $inside of $total named cells over tile $port"
}

# global route probe for congestion
global_route -allow_congestion -congestion_report_file $build_dir/placed.congestion.rpt -verbose

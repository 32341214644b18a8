source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area as placed, with each flop counted at its scan twin's size
set cell_area 0.0
set control_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $control_pattern [string map {\\ {}} [$inst getName]]]} {
        set control_area [expr {$control_area + $area}]
    }
}

# The outline was fixed at RTL freeze (r10): the core of 1607 sites by 450 rows held the cell area
# then at 62% utilization, in the height over width of the plan. Later netlists keep it.
set core_width [expr {1607 * $site_width}]
set core_height [expr {450 * $row_height}]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cell area %.1f um2 with scan, %.1f%% of the core" \
    $die_width $die_height $core_width $core_height $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# control unit strip on the east side, at least 4 um so that its rows hold taps; bit-plane columns over the rest
set control_width [expr {max(4.0, ceil($control_area / $utilization / $core_height / $site_width) * $site_width)}]
set plane_width [expr {($core_width - $control_width) / 8.0}]
set planes_west $margin_x
set planes_east [expr {$margin_x + 8 * $plane_width}]
puts [format "bit-plane columns %.3f um, control strip %.3f um" $plane_width $control_width]

# data pins bit plane first: bit b of byte j at slot 64b + j, west to east across the columns
set slot [expr {($planes_east - $planes_west) / 512.0}]
for {set byte 0} {$byte < 64} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
        set x [expr {$planes_west + (64 * $bit + $byte + 0.5) * $slot}]
        place_edge_pin "in_data\[[expr {8 * $byte + $bit}]\]" north $x
        place_edge_pin "out_data\[[expr {8 * $byte + $bit}]\]" south $x
    }
}

# markers and control between the data pins, either side of the clock pin in the middle of the data span
proc place_between {names edge centre} {
    global slot planes_west
    set first [expr {round(($centre - $planes_west) / $slot - [llength $names] / 2.0)}]
    foreach name $names {
        place_edge_pin $name $edge [expr {$planes_west + $first * $slot}]
        incr first
    }
}
proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}
set middle [expr {($planes_west + $planes_east) / 2.0}]
set north_markers [concat in_valid in_ready in_cut \
    [bus_bits in_seg_valid 4] [bus_bits in_seg_sop 4] [bus_bits in_seg_eop 4] \
    [bus_bits in_seg_start 24] [bus_bits in_seg_end 24] [bus_bits in_seg_delta 28]]
set south_markers [concat out_valid out_ready out_gap egr_stall \
    [bus_bits out_seg_valid 4] [bus_bits out_seg_sop 4] [bus_bits out_seg_eop 4] \
    [bus_bits out_seg_start 24] [bus_bits out_seg_end 24] [bus_bits out_seg_delta 28]]
foreach edge {north south} markers [list $north_markers $south_markers] {
    set half [expr {[llength $markers] / 2}]
    set reach [expr {($half / 2.0 + 3) * $slot}]
    place_between [lrange $markers 0 [expr {$half - 1}]] $edge [expr {$middle - $reach}]
    place_between [lrange $markers $half end] $edge [expr {$middle + $reach}]
}
place_between {rst_n scan_en} north [expr {$middle - 1.5 * $slot}]
place_edge_pin clk north $middle

# configuration request and response over the control strip and the east end of the columns
set east_end [expr {$margin_x + $core_width}]
set config_north [concat cfg_req_valid [bus_bits cfg_req_slot 2] [bus_bits cfg_req_data 128]]
set config_south [concat cfg_rsp_valid cfg_rsp_last rsp_gap_req [bus_bits cfg_rsp_data 64]]
proc place_from_east {names edge} {
    global east_end slot planes_west planes_east
    set index 0
    foreach name $names {
        set x [expr {$east_end - ($index + 0.5) * $slot}]
        if {$x < $planes_east} { set x [expr {$planes_west + floor(($x - $planes_west) / $slot) * $slot}] }
        place_edge_pin $name $edge $x
        incr index
    }
}
place_from_east $config_north north
place_from_east $config_south south

# scan ports over the two columns that each chain serves, clear of the marker and configuration pins
foreach chain {0 1 2 3} position {64 192 320 384} {
    set x [expr {$planes_west + $position * $slot}]
    place_edge_pin "scan_in\[$chain\]" north $x
    place_edge_pin "scan_out\[$chain\]" south $x
}

# bit-plane registers: the shifters' own plane registers by their g_plane index, and the data buses
# (at least 512 bits under one name, data in the upper 512) by bit, so bit b of byte j goes to plane b;
# a bus's width is its highest index, since synthesis drops the bits that nothing reads
set stem_width [dict create]
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [scan_twin [[$inst getMaster] getName]] eq ""} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*)\[(\d+)\](\$_\w+)?$} $name -> stem index]} continue
    regsub -all {\[\d+\]} $stem {[*]} stem
    if {![dict exists $stem_width $stem] || [dict get $stem_width $stem] <= $index} { dict set stem_width $stem [expr {$index + 1}] }
    lappend registers [list $inst $name $stem $index]
}
set plane_registers [dict create]
foreach entry $registers {
    lassign $entry inst name stem index
    if {[regexp {g_plane\[(\d)\]} $name -> bit]} {
        dict lappend plane_registers $bit $inst
        continue
    }
    set width [dict get $stem_width $stem]
    if {$width < 512} continue
    set data_bit [expr {$index - ($width - 512)}]
    if {$data_bit >= 0} { dict lappend plane_registers [expr {$data_bit % 8}] $inst }
}

proc guide {name box} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    return $group
}
# the placer closes a region to every cell outside its group, so each column holds a strip for
# its registers in the middle and leaves the rest of its width to the logic
set strip_area 0.0
dict for {bit insts} $plane_registers {
    set area 0.0
    foreach inst $insts {
        set master [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set strip_area [expr {max($strip_area, $area)}]
}
set strip_width [expr {ceil($strip_area / $strip_density / $core_height / $site_width) * $site_width}]
puts [format "register strips %.3f um of each %.3f um column" $strip_width $plane_width]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
dict for {bit insts} $plane_registers {
    set west [expr {$planes_west + ($bit + 0.5) * $plane_width - $strip_width / 2}]
    set west [expr {round($west / $site_width) * $site_width}]
    set group [guide bit_plane_$bit [list $west $core_bottom [expr {$west + $strip_width}] $core_top]]
    foreach inst $insts { $group addInst $inst }
    puts "bit plane $bit: [llength $insts] registers"
}
set control [guide control_unit [list $planes_east $core_bottom $east_end $core_top]]
set control_count 0
foreach inst [$block getInsts] {
    if {[string match $control_pattern [string map {\\ {}} [$inst getName]]]} {
        $control addInst $inst
        incr control_count
    }
}
puts "control unit: $control_count cells"

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

swap_scan_flops
save_stage floorplan

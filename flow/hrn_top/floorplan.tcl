source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries {slow fast} $tile_lefs $tile_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# own cell area by band, each flop counted at its scan twin's size; registers go by their names, and
# the logic cells, which carry no names, take the band of the cells they share nets with, pass by pass
# from the registers outwards; what is still open after that is shared in proportion
proc in_patterns {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}
proc cell_area {inst} {
    global dbu
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}
set band [dict create]
set open {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[in_patterns $name $north_pattern]} {
        dict set band $inst north
    } elseif {[in_patterns $name $south_pattern]} {
        dict set band $inst south
    } else {
        lappend open $inst
    }
}
for {set pass 0} {$pass < 8 && [llength $open]} {incr pass} {
    set still {}
    set found {}
    foreach inst $open {
        set votes [dict create north 0 south 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $band $neighbour]} { dict incr votes [dict get $band $neighbour] }
            }
        }
        if {[dict get $votes north] > [dict get $votes south]} {
            lappend found $inst north
        } elseif {[dict get $votes south] > [dict get $votes north]} {
            lappend found $inst south
        } else {
            lappend still $inst
        }
    }
    foreach {inst side} $found { dict set band $inst $side }
    set open $still
}
set area [dict create north 0.0 south 0.0 open 0.0]
dict for {inst side} $band { dict set area $side [expr {[dict get $area $side] + [cell_area $inst]}] }
foreach inst $open { dict set area open [expr {[dict get $area open] + [cell_area $inst]}] }
set north_share [expr {[dict get $area north] / ([dict get $area north] + [dict get $area south])}]
set north_cells [expr {[dict get $area north] + $north_share * [dict get $area open]}]
set south_cells [expr {[dict get $area south] + (1 - $north_share) * [dict get $area open]}]

# Tiles in one row with channels between them, and the clock root and reset cells in the channel at
# the north middle. The bands were sized at RTL freeze (r10) from their cells at the tile's
# utilization, 55 rows north and 51 south, and later netlists keep that outline.
set tile_master [[ord::get_db] findMaster hrn_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set channel [expr {round($channel / $site_width) * $site_width}]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_width [expr {$ports * $tile_width + ($ports - 1) * $channel}]
set north_height [expr {55 * $row_height}]
set south_height [expr {51 * $row_height}]
set tile_y [expr {ceil(($margin_y + $south_height) / $row_height) * $row_height}]
set core_height [expr {$south_height + $tile_height + $north_height}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um (%.2f:1), north band %.2f um, south band %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $north_height $south_height]
puts [format "own cell area with scan: north %.1f, south %.1f um2 (%.1f um2 shared in proportion), %.1f%% and %.1f%% of the bands" \
    $north_cells $south_cells [dict get $area open] [expr {100.0 * $north_cells / ($north_height * $core_width)}] \
    [expr {100.0 * $south_cells / ($south_height * $core_width)}]]

# tiles in port order, west to east
for {set port 0} {$port < $ports} {incr port} {
    set x [expr {$margin_x + $port * ($tile_width + $channel)}]
    place_macro -macro_name u_tile$port -location [list $x $tile_y] -orientation R0
    set tile_x($port) $x
}

# port p's pins straight above and below the tile pins they feed, so bit planes line up
proc tile_pin_x {port pin} {
    global tile_master tile_x dbu
    set box [[lindex [[$tile_master findMTerm $pin] getMPins] 0] getBBox]
    expr {$tile_x($port) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}
set bus_widths {data 512 seg_valid 4 seg_sop 4 seg_eop 4 seg_start 24 seg_end 24 seg_delta 28}
for {set port 0} {$port < $ports} {incr port} {
    foreach {top tile} {ing_valid in_valid ing_ready in_ready} {
        place_edge_pin "$top\[$port\]" north [tile_pin_x $port $tile]
    }
    foreach {top tile} {egr_valid out_valid egr_ready out_ready} {
        place_edge_pin "$top\[$port\]" south [tile_pin_x $port $tile]
    }
    dict for {field width} $bus_widths {
        for {set bit 0} {$bit < $width} {incr bit} {
            set index [expr {$port * $width + $bit}]
            place_edge_pin "ing_$field\[$index\]" north [tile_pin_x $port "in_$field\[$bit\]"]
            place_edge_pin "egr_$field\[$index\]" south [tile_pin_x $port "out_$field\[$bit\]"]
        }
    }
}

# each chain starts and ends over its own quarter of the port, where its ingress part ends in the top
# rows: scan_in straight above the tile's scan_in, scan_out between the two data pins east of it
proc scan_out_x {port chain} {
    set scan_x [tile_pin_x $port "scan_in\[$chain\]"]
    set east {}
    for {set bit 0} {$bit < 512} {incr bit} {
        set x [tile_pin_x $port "in_data\[$bit\]"]
        if {$x > $scan_x} { lappend east $x }
    }
    set east [lsort -real $east]
    expr {([lindex $east 0] + [lindex $east 1]) / 2.0}
}
for {set port 0} {$port < $ports} {incr port} {
    for {set chain 0} {$chain < 4} {incr chain} {
        set index [expr {4 * $port + $chain}]
        place_edge_pin "scan_in\[$index\]" north [tile_pin_x $port "scan_in\[$chain\]"]
        place_edge_pin "scan_out\[$index\]" north [scan_out_x $port $chain]
    }
}

# clock, reset and test pins at the north middle, over the channel between tiles 3 and 4
set middle [expr {$die_width / 2.0}]
foreach name {scan_clk rst_n clk test_mode scan_en} offset {-1.0 -0.5 0.0 0.5 1.0} {
    place_edge_pin $name north [expr {$middle + $offset}]
}

# the channels between tiles carry routes only: cells placed there overflowed their few free
# horizontal tracks, so the rows beside the tiles are cut back over the channel's full width
set channel_halo [expr {$channel / 2 + $site_width}]
cut_rows -halo_width_x $channel_halo -halo_width_y 1.0
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $channel_halo -halo_width_y 1.0

swap_scan_flops
save_stage floorplan

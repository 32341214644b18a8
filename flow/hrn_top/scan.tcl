source [file join [file dirname [info script]] .. common scan.tcl]

proc matching_flops {flops patterns} {
    lmap flop $flops {
        set name [string map {\\ {}} [$flop getName]]
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
        if {!$hit} continue
        set flop
    }
}

proc flop_quarters {flops} {
    set flops [lmap entry [lsort -integer -index 0 [lmap flop $flops { list [lindex [centre $flop] 0] $flop }]] { lindex $entry 1 }]
    set count [llength $flops]
    lmap quarter {0 1 2 3} { lrange $flops [expr {$quarter * $count / 4}] [expr {($quarter + 1) * $count / 4 - 1}] }
}

# a chain step between two clock gates crosses their skew: in the first top of r18, 3,525 such
# steps needed hold cells, most between the responder's beat registers and the egress skid
# registers placed among them. The flops of one gate stay together, each group north to south in
# bands, the groups from west to east.
proc gated_snake_order {insts band} {
    set groups [dict create]
    foreach inst $insts { dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst }
    set keyed {}
    dict for {clock members} $groups {
        set xs [lmap member $members { lindex [centre $member] 0 }]
        lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $members]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $keyed] { lappend order {*}[snake_order [lindex $entry 1] $band] }
    return $order
}

# chain 4p+c: scan_in, chain c of tile p, a quarter of port p's egress and responder flops north to
# south, a quarter of its ingress and extractor flops south to north, scan_out on the north edge
# no top flop may come ahead of the tile, whose scan_in the RTL ties to the port; the shared reset
# flops open the ingress part of the chains with the nearest scan_out pins, so that no chain ends on
# the synchronizer's first stage
proc stitch_scan_chains {} {
    global ports row_height
    set block [ord::get_db_block]
    set band [expr {round(4 * $row_height * [$block getDbUnitsPerMicron])}]
    set all [scan_flops]
    set heads [dict create]
    foreach flop [matching_flops $all {u_reset_sync.* port_rst_n*}] {
        lassign [centre $flop] x y
        set nearest {}
        for {set index 0} {$index < 4 * $ports} {incr index} {
            if {[dict exists $heads $index]} continue
            lassign [centre [lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0]] pin_x pin_y
            lappend nearest [list [expr {abs($pin_x - $x) + abs($pin_y - $y)}] $index]
        }
        dict set heads [lindex [lsort -integer -index 0 $nearest] 0 1] $flop
    }
    for {set port 0} {$port < $ports} {incr port} {
        set tile [$block findInst u_tile$port]
        set north [flop_quarters [matching_flops $all [list "g_port\\\[$port\\\].u_ingress.*" "g_port\\\[$port\\\].u_extractor.*"]]]
        set south [flop_quarters [matching_flops $all [list "g_port\\\[$port\\\].u_egress.*" "g_port\\\[$port\\\].u_responder.*"]]]
        for {set chain 0} {$chain < 4} {incr chain} {
            set index [expr {4 * $port + $chain}]

            set tile_in [$tile findITerm "scan_in\[$chain\]"]
            $tile_in disconnect
            $tile_in connect [port_net "scan_in\[$index\]"]
            set tile_out [$tile findITerm "scan_out\[$chain\]"]
            set net [$tile_out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "u_tile${port}_scan_out_$chain"]
                $tile_out connect $net
            }

            set egress [gated_snake_order [lindex $south $chain] $band]
            set net [link_chain $net $egress]

            set head [expr {[dict exists $heads $index] ? [dict get $heads $index] : {}}]
            set ingress [concat $head [lreverse [gated_snake_order [lindex $north $chain] $band]]]
            drive_scan_out "scan_out\[$index\]" [link_chain $net $ingress]
            puts "scan chain $index: tile chain $chain + [llength $egress] + [llength $ingress] flops"
        }
    }
}

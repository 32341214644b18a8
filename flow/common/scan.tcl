proc scan_twin {master} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} { return SDFHx${drive}_ASAP7_75t_$flavour }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# the scan flops have the same QN polarity as the flops they replace, so only SE and SI are new
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set master [[ord::get_db] findMaster $twin]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        set region [$inst getRegion]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets { if {$net ne "NULL"} { [$scan findITerm $pin] connect $net } }
        [$scan findITerm SE] connect $enable
        if {$group ne "NULL"} { $group addInst $scan }
        incr count
    }
    puts "scan flops swapped in: $count"
}

proc scan_flops {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set inst
    }
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# north to south in bands of rows, alternate bands run the other way
proc snake_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {-($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# a chain from an input net through the flops' SI and QN pins; returns the net after the last flop
proc link_chain {from flops} {
    set net $from
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }
    return $net
}

# the port loses its constant driver, which goes with its net once nothing else reads it
proc drive_scan_out {name net} {
    set port [[ord::get_db_block] findBTerm $name]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {[llength [$old getBTerms]] == 0} {
            set readers [lmap iterm [$old getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            if {![llength $readers]} {
                foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old
            }
        }
    }
    $port connect $net
}

# clusters of at most fanout sinks: vertical strips, then runs along y within each strip
proc cluster_sinks {sinks fanout} {
    set count [llength $sinks]
    set strips [expr {max(1, int(ceil(sqrt($count / double($fanout)))))}]
    set keyed [lsort -integer -index 0 [lmap sink $sinks { list {*}[centre [lindex $sink 0]] $sink }]]
    set per_strip [expr {int(ceil($count / double($strips)))}]
    set clusters {}
    for {set start 0} {$start < $count} {incr start $per_strip} {
        set strip [lsort -integer -index 1 [lrange $keyed $start [expr {$start + $per_strip - 1}]]]
        for {set first 0} {$first < [llength $strip]} {incr first $fanout} {
            lappend clusters [lmap entry [lrange $strip $first [expr {$first + $fanout - 1}]] { lindex $entry 2 }]
        }
    }
    return $clusters
}

# buffer tree on a port's net; sinks are {object iterm} pairs, object being an instance with a placement
proc build_buffer_tree {port_name buffer fanouts} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set root [port_net $port_name]
    set sinks {}
    foreach iterm [$root getITerms] { if {[$iterm isInputSignal]} { lappend sinks [list [$iterm getInst] $iterm] } }
    set level 0
    set buffers {}
    foreach fanout $fanouts {
        set parents {}
        set index 0
        foreach cluster [cluster_sinks $sinks $fanout] {
            set name "${port_name}_tree_${level}_$index"
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            set xs [lmap sink $cluster { lindex [centre [lindex $sink 0]] 0 }]
            set ys [lmap sink $cluster { lindex [centre [lindex $sink 0]] 1 }]
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setPlacementStatus PLACED
            [$inst findITerm Y] connect $net
            foreach sink $cluster {
                set iterm [lindex $sink 1]
                $iterm disconnect
                $iterm connect $net
            }
            [$inst findITerm A] connect $root
            lappend parents [list $inst [$inst findITerm A]]
            lappend buffers $inst
            incr index
        }
        puts "$port_name tree level $level: [llength $parents] buffers"
        set sinks $parents
        incr level
    }
    foreach inst $buffers { $inst setDoNotTouch 1 }
}

# placement after the tree moves some sinks far from their leaf buffer; each sink further than
# max_distance (um, centre to centre) is handed to the nearest leaf buffer that drives fewer than
# max_sinks, since the nearest alone gathered 81 enables of the control strip on one leaf (r23)
proc regroup_tree_sinks {port_name max_distance max_sinks} {
    set block [ord::get_db_block]
    set limit [expr {round($max_distance * [$block getDbUnitsPerMicron])}]
    set leaves {}
    set load [dict create]
    foreach inst [$block getInsts] {
        if {![string match ${port_name}_tree_0_* [$inst getName]]} continue
        lappend leaves [list $inst {*}[centre $inst]]
        set sinks 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
        dict set load $inst $sinks
    }
    set moved 0
    foreach leaf $leaves {
        lassign $leaf inst x y
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre [$iterm getInst]] sink_x sink_y
            if {abs($sink_x - $x) + abs($sink_y - $y) <= $limit} continue
            set nearest $inst
            set best [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            foreach other $leaves {
                lassign $other other_inst other_x other_y
                if {[dict get $load $other_inst] >= $max_sinks} continue
                set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $other_inst
                }
            }
            if {$nearest eq $inst} continue
            $iterm disconnect
            $iterm connect [[$nearest findITerm Y] getNet]
            dict incr load $inst -1
            dict incr load $nearest
            incr moved
        }
    }
    set largest [tcl::mathfunc::max {*}[dict values $load]]
    puts "$port_name tree: $moved sinks moved to a nearer leaf, at most $largest sinks a leaf"
}

# the scan enable's nets, from its port through buffers and inverters, since repairs after the tree
# is built put buffers on it under other names
proc scan_enable_nets {} {
    set found [dict create]
    set queue [list [[ord::get_db_block] findNet scan_en]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    dict keys $found
}

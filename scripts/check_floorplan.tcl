# Holds a placed level to the floorplan and scan targets of the plan.
# Environment: LEVEL (hrn_tile or hrn_top), PLATFORM_DIR, START_DEF (the
# database at the start of placement), PLACED_DEF, FLOW_DIR (the level's
# layout scripts), MACRO_LEFS (the tile's abstract, for the top), CHAIN_REPORT
# (file that receives the chain lengths).
# Prints one line per check and CHECK PASS or CHECK FAIL last.

set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "pass  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures == 0} {
        puts "CHECK PASS"
        exit 0
    }
    puts "CHECK FAIL ($failures)"
    exit 1
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

# libraries and layouts
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef -library $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef -library $lef
    }
}

# thresholds from the plan
set utilization_target 62.0
set utilization_tolerance 1.0
set channel_limit_um 12.0
set chain_balance_pct 5.0
set tile_count 8
set top_chain_count 32
set tile_chain_count 4
set signal_top_layer [dict get {hrn_tile M6 hrn_top M7} $level]

# utilization at the start of placement
read_def $::env(START_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level eq "hrn_tile"} {
    set ok [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
    result utilization $ok [format "%.1f%% of the core at the start of placement (target %.0f%%)" $utilization $utilization_target]
} else {
    result utilization 1 [format "%.1f%% of the core at the start of placement, tiles included (not a target at the top)" $utilization]
}

# every later check reads the placed layout
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# pin sides and bit-plane order
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc edge_of {x y} {
    global die_w die_h
    set tolerance 0.5
    if {$y >= $die_h - $tolerance} { return north }
    if {$y <= $tolerance} { return south }
    if {$x <= $tolerance} { return west }
    if {$x >= $die_w - $tolerance} { return east }
    return inside
}

proc expected_edge {name} {
    global level
    if {$level eq "hrn_tile"} {
        if {[regexp {^(in_|cfg_req_|clk$|rst_n$|scan_en$|scan_in)} $name]} { return north }
        if {[regexp {^(out_|cfg_rsp_|rsp_gap_req$|egr_stall$|scan_out)} $name]} { return south }
    } else {
        if {[regexp {^(ing_|clk$|scan_clk$|rst_n$|test_mode$|scan_en$|scan_in|scan_out)} $name]} { return north }
        if {[regexp {^egr_} $name]} { return south }
    }
    return unknown
}

set side_errors {}
set layer_errors {}
set placed_pins 0
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_index [lsearch $layer_order $signal_top_layer]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend side_errors "$name unplaced"
        continue
    }
    incr placed_pins
    lassign $box x y layer
    set ::pin_x($name) $x
    set edge [edge_of $x $y]
    if {$edge ne [expected_edge $name]} {
        lappend side_errors "$name on $edge"
    }
    if {[lsearch $layer_order $layer] > $top_index} {
        lappend layer_errors "$name on $layer"
    }
}
result pin_sides [expr {[llength $side_errors] == 0}] "$placed_pins signal pins; misplaced: [lrange $side_errors 0 5]"
result pin_layers [expr {[llength $layer_errors] == 0}] "no signal pin above $signal_top_layer; found: [lrange $layer_errors 0 5]"

# bit plane first: bit b of byte j of a port at position 64b + j, west to east
proc check_order {bus ports} {
    set errors 0
    for {set port 0} {$port < $ports} {incr port} {
        set previous -1.0
        for {set position 0} {$position < 512} {incr position} {
            set plane [expr {$position / 64}]
            set byte [expr {$position % 64}]
            set name "${bus}\[[expr {512 * $port + 8 * $byte + $plane}]\]"
            if {![info exists ::pin_x($name)] || $::pin_x($name) <= $previous} {
                incr errors
                continue
            }
            set previous $::pin_x($name)
        }
    }
    return $errors
}
if {$level eq "hrn_tile"} {
    foreach bus {in_data out_data} {
        set errors [check_order $bus 1]
        result pin_order_$bus [expr {$errors == 0}] "$errors pins out of bit-plane order"
    }
} else {
    foreach bus {ing_data egr_data} {
        set errors [check_order $bus 8]
        result pin_order_$bus [expr {$errors == 0}] "$errors pins out of bit-plane order"
    }
}

# routing layers in the flow's settings
set highest {}
foreach script [glob -nocomplain $::env(FLOW_DIR)/*.tcl] {
    set text [read [set channel [open $script]]]
    close $channel
    foreach {match range} [regexp -all -inline {set_routing_layers\s+-signal\s+(\S+)} $text] {
        lappend highest [lindex [split $range -] end]
    }
}
set layer_ok [expr {[llength $highest] > 0}]
foreach layer $highest {
    if {[lsearch $layer_order $layer] > $top_index} { set layer_ok 0 }
}
result routing_layers $layer_ok "set_routing_layers tops: [lsort -unique $highest] (limit $signal_top_layer)"

# tiles in one row in port order, channels and orientation
if {$level eq "hrn_top"} {
    set tiles {}
    for {set port 0} {$port < $tile_count} {incr port} {
        set inst [$block findInst "u_tile$port"]
        if {$inst eq "NULL"} {
            result tiles 0 "u_tile$port missing"
            continue
        }
        lappend tiles $inst
    }
    if {[llength $tiles] == $tile_count} {
        set row_ok 1
        set widest 0.0
        set details {}
        set y0 [[lindex $tiles 0] getLocation]
        for {set port 0} {$port < $tile_count} {incr port} {
            set inst [lindex $tiles $port]
            if {[$inst getOrient] ne "R0"} { set row_ok 0; lappend details "u_tile$port [$inst getOrient]" }
            if {[lindex [$inst getLocation] 1] != [lindex $y0 1]} { set row_ok 0; lappend details "u_tile$port off the row" }
            if {$port > 0} {
                set west [[[lindex $tiles [expr {$port - 1}]] getBBox] xMax]
                set east [[$inst getBBox] xMin]
                set channel [um [expr {$east - $west}]]
                if {$channel < 0} { set row_ok 0; lappend details "u_tile$port overlaps" }
                if {$channel > $widest} { set widest $channel }
            }
        }
        result tile_row $row_ok "eight tiles west to east in port order, R0, one row [lrange $details 0 3]"
        result channels [expr {$widest <= $channel_limit_um}] [format "widest channel %.2f um (limit %.0f um)" $widest $channel_limit_um]
        set pin_columns_ok 1
        for {set port 0} {$port < $tile_count} {incr port} {
            set box [[lindex $tiles $port] getBBox]
            set x0 [um [$box xMin]]
            set x1 [um [$box xMax]]
            foreach bus {ing_data egr_data} {
                foreach bit [list [expr {512 * $port}] [expr {512 * $port + 511}]] {
                    set name "${bus}\[$bit\]"
                    if {![info exists ::pin_x($name)] || $::pin_x($name) < $x0 - 6.0 || $::pin_x($name) > $x1 + 6.0} {
                        set pin_columns_ok 0
                    }
                }
            }
        }
        result pin_columns $pin_columns_ok "each port's data pins lie over or under its own tile"
        set scan_errors {}
        for {set port 0} {$port < $tile_count} {incr port} {
            set box [[lindex $tiles $port] getBBox]
            for {set chain 0} {$chain < $tile_chain_count} {incr chain} {
                foreach name [list "scan_in\[[expr {4 * $port + $chain}]\]" "scan_out\[[expr {4 * $port + $chain}]\]"] {
                    if {![info exists ::pin_x($name)] || $::pin_x($name) < [um [$box xMin]] || $::pin_x($name) > [um [$box xMax]]} {
                        lappend scan_errors $name
                    }
                }
            }
        }
        result scan_pin_columns [expr {[llength $scan_errors] == 0}] "scan_in and scan_out of chain 4p+c over tile p; outside: [lrange $scan_errors 0 5]"
    }
    # band fill, recorded for the plan's band sizing
    set tile_bottom [um [[[lindex $tiles 0] getBBox] yMin]]
    set tile_top [um [[[lindex $tiles 0] getBBox] yMax]]
    set north_area 0.0
    set south_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [$master isFiller]} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set y [um [[$inst getBBox] yMin]]
        if {$y >= $tile_top} { set north_area [expr {$north_area + $area}] }
        if {$y < $tile_bottom} { set south_area [expr {$south_area + $area}] }
    }
    set north_fill [expr {100.0 * $north_area / ($die_w * ($die_h - $tile_top))}]
    set south_fill [expr {100.0 * $south_area / ($die_w * $tile_bottom)}]
    result bands 1 [format "north band %.2f um high, %.0f%% filled; south band %.2f um high, %.0f%% filled (recorded, no target)" [expr {$die_h - $tile_top}] $north_fill $tile_bottom $south_fill]
    set aspect [expr {$die_w / $die_h}]
    result aspect [expr {$aspect >= 4.5 && $aspect <= 5.5}] [format "die %.1f x %.1f um, %.2f:1 (plan 5:1)" $die_w $die_h $aspect]
}

# scan chains: follow each scan input through SI pins and buffers to its scan output
proc next_stage {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[$master getType] eq "BLOCK" && [regexp {^scan_in\[(\d+)\]} $pin -> chain]} {
            lappend found [list block $inst $chain]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            lappend found [list buffer $inst]
        }
    }
    return $found
}

proc output_net {inst {pin {}}} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the next scan element behind a net, searched through buffers and inverters
proc find_successor {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out} [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach stage [next_stage $current] {
                if {[lindex $stage 0] ne "buffer"} { return $stage }
                set out [output_net [lindex $stage 1]]
                if {$out ne "NULL"} { lappend next $out }
            }
        }
        set frontier $next
    }
    return {}
}

proc trace_chain {start_net block_lengths} {
    set length 0
    set net $start_net
    for {set steps 0} {$net ne "NULL" && $steps < 100000} {incr steps} {
        set stage [find_successor $net]
        if {$stage eq ""} { return [list $length none] }
        lassign $stage kind inst chain
        switch $kind {
            port {
                return [list $length $inst]
            }
            flop {
                incr length
                set net [output_net $inst QN]
            }
            block {
                incr length [dict get $block_lengths $chain]
                set net [output_net $inst "scan_out\[$chain\]"]
            }
        }
    }
    return [list $length none]
}

set block_lengths {}
if {$level eq "hrn_top"} {
    if {[info exists ::env(TILE_CHAIN_REPORT)] && [file exists $::env(TILE_CHAIN_REPORT)]} {
        set channel [open $::env(TILE_CHAIN_REPORT)]
        foreach line [split [read $channel] \n] {
            if {[regexp {^chain (\d+) (\d+)} $line -> chain length]} { dict set block_lengths $chain $length }
        }
        close $channel
    }
    if {[dict size $block_lengths] != $tile_chain_count} {
        result chains 0 "the tile's chain lengths are missing (TILE_CHAIN_REPORT)"
        finish
    }
    set chain_count $top_chain_count
} else {
    set chain_count $tile_chain_count
}
set lengths {}
set chain_errors {}
set head_errors {}
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_errors "scan_in\[$chain\] missing"
        continue
    }
    if {$level eq "hrn_top"} {
        set first [find_successor [$bterm getNet]]
        set port [expr {$chain / $tile_chain_count}]
        set tile_chain [expr {$chain % $tile_chain_count}]
        if {[lindex $first 0] ne "block" || [[lindex $first 1] getName] ne "u_tile$port" || [lindex $first 2] != $tile_chain} {
            lappend head_errors "chain $chain starts at [lindex $first 0] [expr {[llength $first] > 1 && [lindex $first 0] ne "port" ? [[lindex $first 1] getName] : [lindex $first 1]}]"
        }
    }
    lassign [trace_chain [$bterm getNet] $block_lengths] length end
    lappend report "chain $chain $length"
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_errors "chain $chain ends at $end"
    }
    lappend lengths $length
}
if {[info exists ::env(CHAIN_REPORT)]} {
    set channel [open $::env(CHAIN_REPORT) w]
    puts $channel [join $report \n]
    close $channel
}
result chain_ends [expr {[llength $chain_errors] == 0}] "$chain_count chains from scan_in to scan_out; [lrange $chain_errors 0 3]"
if {$level eq "hrn_top"} {
    result chain_heads [expr {[llength $head_errors] == 0}] "scan_in\[4p+c\] reaches chain c of u_tile<p> first, as the RTL ties them; [lrange $head_errors 0 3]"
}
if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    result chain_balance [expr {$shortest > 0 && $spread <= $chain_balance_pct}] [format "lengths %d to %d flops, spread %.1f%% (limit %.0f%%)" $shortest $longest $spread $chain_balance_pct]
}

finish

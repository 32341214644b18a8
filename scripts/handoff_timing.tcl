source [file join [file dirname [info script]] .. flow common settings.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)

# the final netlist of one level at one corner, the top with its tile's abstract and timing view
proc load_netlist {} {
    global level corner netlist
    set macro_lefs {}
    set macro_views {}
    if {$level eq "hrn_top"} {
        set macro_lefs [list $::env(TILE_LEF)]
        dict set macro_views $corner [list $::env(TILE_LIB)]
    }
    read_libraries [list $corner] $macro_lefs $macro_views
    read_verilog $netlist
    link_design $level
}

# ports by interface, as the constraints group them; names that a release lacks are skipped. The
# static group holds the mode and scan enables and the clock port that the mode leaves quiet, and
# its registers are not listed.
set port_groups [dict get {
    hrn_tile {
        ingress {in_valid in_cut in_data[*] in_seg_* cfg_req_*}
        in_ready {in_ready}
        egress {out_valid out_gap out_data[*] out_seg_* cfg_rsp_*}
        from_top {out_ready rsp_gap_req egr_stall}
        reset {rst_n}
        scan_in {scan_in[*]}
        scan_out {scan_out[*]}
        static {scan_en}
    }
    hrn_top {
        ingress {ing_valid[*] ing_data[*] ing_seg_*}
        ing_ready {ing_ready[*]}
        egress {egr_valid[*] egr_data[*] egr_seg_*}
        egr_ready {egr_ready[*]}
        reset {rst_n}
        scan_in {scan_in[*]}
        scan_out {scan_out[*]}
        static {scan_en test_mode clk scan_clk}
    }
} $level]

proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] { lappend ports {*}[lmap port [get_property $clock sources] { get_full_name $port }] }
    return $ports
}

# the ports of each group without the clocks' own; every other port must be in exactly one group
proc group_ports {} {
    global port_groups
    set clocks [clock_ports]
    set found {}
    set seen {}
    dict for {group patterns} $port_groups {
        set ports {}
        foreach port [get_ports -quiet $patterns] {
            set name [get_full_name $port]
            if {$name in $clocks} continue
            if {[dict exists $seen $name]} { error "port $name is in the groups [dict get $seen $name] and $group" }
            dict set seen $name $group
            lappend ports $port
        }
        dict set found $group $ports
    }
    set left {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni $clocks && ![dict exists $seen $name]} { lappend left $name }
    }
    if {[llength $left]} { error "ports in no group: [lrange $left 0 9]" }
    return $found
}

# worst slack of the paths that start or end at the ports, "none" where no path is timed. An input is
# read at its loads, since the timer gives an input whose fanout is unread or held constant a slack
# of minus its arrival; find_timing_paths -from takes many minutes at the top on delays with a
# reference pin.
proc worst_port_slack {ports side} {
    set worst ""
    foreach port $ports {
        set pins [list $port]
        if {[get_property $port direction] eq "input"} {
            set net [get_nets -quiet [get_full_name $port]]
            if {$net eq ""} { error "no net of the name of the input [get_full_name $port]" }
            set pins [lmap pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] ne "input"} continue
                set pin
            }]
        }
        foreach pin $pins {
            set slack [get_property $pin slack_$side]
            if {abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
    }
    if {$worst eq ""} { return none }
    format %.3f $worst
}

# one line a port group, and one for the whole design
proc write_slacks {file} {
    set channel [open $file w]
    dict for {group ports} [group_ports] {
        puts $channel "slack $group setup [worst_port_slack $ports max] hold [worst_port_slack $ports min]"
    }
    puts $channel [format "slack all setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]
    close $channel
}

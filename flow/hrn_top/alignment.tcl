# The tiles' registers against the top's. The constraints place the port delays at the mean clock
# arrival of the registers: the top's own timing counts the top's registers, flat timing the tiles'
# as well. A stage's flat clock measurement (flat_clock.tcl) gives both means and each tile's.

# {MODE {CORNER {top_mean T flat_mean F tiles {TILE {pin P mean M} ...}}}} from a measurement file
proc read_flat_clock {file} {
    set found [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[scan $line "%s %s top_mean %f top_registers %d flat_mean %f registers %d" mode corner top count flat all] == 6} {
            dict set found $mode $corner top_mean $top
            dict set found $mode $corner flat_mean $flat
        } elseif {[scan $line "%s %s %s pin %f mean %f registers %d" mode corner tile pin mean count] == 6} {
            dict set found $mode $corner tiles $tile [dict create pin $pin mean $mean]
        } else {
            error "flat clock measurement not understood: $line"
        }
    }
    close $handle
    if {![dict size $found]} { error "$file holds no measurement" }
    return $found
}

proc report_flat_clock {stage measured} {
    dict for {mode corners} $measured {
        dict for {corner figures} $corners {
            set top [dict get $figures top_mean]
            set text {}
            dict for {tile values} [dict get $figures tiles] { lappend text [format "%s %+.1f" $tile [expr {[dict get $values mean] - $top}]] }
            puts [format "%s %s %s: top registers %.1f ps, flat mean %+.1f; tiles' registers against the top's: %s" \
                $stage $mode $corner $top [expr {[dict get $figures flat_mean] - $top}] [join $text {, }]]
        }
    }
}

# a pin's clock arrival in a scene, midway between early and late, in ps
proc clock_pin_arrival {scene clock pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "clock arrival at [get_full_name $pin] in $scene not understood: $text"
    }
    expr {($early + $late) / 2}
}

# Hold repair against flat timing at FF. Flat, the port delays count from the mean over the tiles'
# registers too, so for the repair alone the inputs' data come earlier in each mode's fast scene by
# as much as that mean lies before the top's own, and by a margin for the mean's movement in the
# stage's reroute (0.5 ps in a trial of r20); the tiles' first scan flops are among their ends.
# The tiles' outputs, likewise: flat timing at FF read the ends that they drive 0.7 to 4.4 ps
# (median 2.5) worse than the tiles' timing views gave (3,714 ends of r24), so the views' arcs take
# an early derate of 0.92 in place of the constraints' 0.95, 5.3 ps on a 167 ps arc at FF.
set tile_early_derate 0.92
proc flat_leads {measured reroute_margin} {
    set leads {}
    foreach {scene clock mode} {func_fast clk func shift_fast scan_clk shift} {
        set figures [dict get $measured $mode fast]
        set lead [expr {max(0.0, [dict get $figures top_mean] - [dict get $figures flat_mean]) + $reroute_margin}]
        puts [format "flat lead %s: %.2f ps" $scene $lead]
        lappend leads $scene $clock $lead
    }
    return $leads
}
proc lead_ports {} { get_ports {ing_valid[*] ing_data[*] ing_seg_* egr_ready[*] scan_in[*]} }
proc lead_tiles {} {
    set tiles [get_cells -filter "ref_name == hrn_tile" *]
    if {[llength $tiles] != 8} { error "expected 8 instances of hrn_tile, found [llength $tiles]" }
    return $tiles
}
proc apply_flat_leads {leads} {
    global tile_early_derate
    foreach {scene clock lead} $leads {
        set_mode $scene
        set_input_delay {*}[at_mean_arrival $clock] -min -$lead [lead_ports]
        set_timing_derate -early -cell_delay $tile_early_derate [lead_tiles]
    }
}
proc clear_flat_leads {leads} {
    foreach {scene clock lead} $leads {
        set_mode $scene
        set_input_delay {*}[at_mean_arrival $clock] -min 0 [lead_ports]
        set_timing_derate -early -cell_delay 0.95 [lead_tiles]
    }
}

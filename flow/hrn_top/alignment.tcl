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

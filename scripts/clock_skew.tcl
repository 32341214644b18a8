# every register counts, those behind a clock gate too, and the gates themselves are no
# registers; the spread is taken within one side of the analysis, late against late and early
# against early, so the derates' gap between the sides is not counted as skew

set skew_report $out_dir/skew.$mode.$corner.rpt

# arrival of the active edge at each register clock pin: {pin {early late}}
proc register_arrivals {} {
    with_output_to_variable properties { report_clock_properties }
    set found {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![regexp -line "^$name\\s+\\S+\\s+(\\S+)\\s+(\\S+)\\s*\$" $properties -> rise fall]} {
            error "no waveform of $name in:\n$properties"
        }
        foreach {edge mark offset} [list rise ^ $rise fall v $fall] {
            foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
                with_output_to_variable text { report_arrival -digits 3 $pin }
                set times {}
                foreach line [split $text \n] {
                    if {[regexp "^\\($name \\$mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
                        set times [expr {$rise_early ne "---" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
                    }
                }
                if {[llength $times] != 2 || ![string is double -strict [lindex $times 0]] || ![string is double -strict [lindex $times 1]]} {
                    error "no arrival of $name $edge at [get_full_name $pin]:\n$text"
                }
                dict set found [get_full_name $pin] [list [expr {[lindex $times 0] - $offset}] [expr {[lindex $times 1] - $offset}]]
            }
        }
    }
    return $found
}

set arrivals [register_arrivals]
set registers [all_registers -clock_pins]
if {![llength $registers]} { error "no register clock pins found" }
set unclocked {}
foreach pin $registers {
    if {![dict exists $arrivals [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} { error "[llength $unclocked] registers have no clock arrival, among them [lrange $unclocked 0 4]" }

# registers behind clock gates, which count like the rest
set gate_outputs [get_pins -quiet -of_objects [get_cells -quiet -hier -filter "ref_name =~ ICG*" *] -filter "direction == output"]
set gated 0
if {[llength $gate_outputs]} {
    foreach pin [get_fanout -from $gate_outputs -endpoints_only] {
        if {[dict exists $arrivals [get_full_name $pin]]} { incr gated }
    }
}

# group by tile instance; the rest is the top's own
set groups [dict create block {}]
foreach tile $tiles { dict set groups $tile {} }
dict set groups top {}
dict for {pin times} $arrivals {
    set group top
    foreach tile $tiles {
        if {[string match $tile/* $pin]} { set group $tile; break }
    }
    dict lappend groups $group $pin
    dict lappend groups block $pin
}

# spread on each side, and the registers at its ends
proc spread {pins side} {
    upvar arrivals arrivals
    set index [expr {$side eq "early" ? 0 : 1}]
    set ranked [lsort -real -index 1 [lmap pin $pins { list $pin [lindex [dict get $arrivals $pin] $index] }]]
    lassign [lindex $ranked 0] first low
    lassign [lindex $ranked end] last high
    return [list [expr {$high - $low}] $low $high $first $last $ranked]
}

set channel [open $skew_report w]
puts $channel "clock arrival at register clock pins, mode $mode, corner $corner (ps from the source edge, derates as set)"
puts $channel "[llength $gate_outputs] clock gates, $gated of the registers behind them\n"
puts $channel "latest late less earliest early, last column, holds the derates' gap too and is not checked\n"
puts $channel [format "%-8s %9s %9s %9s %9s %9s %9s %9s %9s" group registers "late min" "late max" spread "early min" "early max" spread across]
set tile_worst -1e9
set tile_worst_name ""
dict for {group pins} $groups {
    if {![llength $pins]} { error "no registers in $group" }
    lassign [spread $pins late] late_spread late_low late_high
    lassign [spread $pins early] early_spread early_low early_high
    set worst [expr {max($late_spread, $early_spread)}]
    dict set worst_spread $group $worst
    if {$group in $tiles && $worst > $tile_worst} {
        set tile_worst $worst
        set tile_worst_name $group
    }
    puts $channel [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $pins] \
        $late_low $late_high $late_spread $early_low $early_high $early_spread [expr {$late_high - $early_low}]]
}

# registers at the ends, late side
dict for {group pins} $groups {
    lassign [spread $pins late] - - - - - ranked
    puts $channel "\n$group, earliest (late side):"
    foreach entry [lrange $ranked 0 4] { puts $channel [format "  %9.1f  %s" [lindex $entry 1] [lindex $entry 0]] }
    puts $channel "$group, latest (late side):"
    foreach entry [lreverse [lrange $ranked end-4 end]] { puts $channel [format "  %9.1f  %s" [lindex $entry 1] [lindex $entry 0]] }
}

set skew_summary [format "skew %s %s tile_spread %.2f at %s block_spread %.2f registers %d gated %d tiles %d" \
    $mode $corner $tile_worst $tile_worst_name [dict get $worst_spread block] [llength [dict get $groups block]] $gated [llength $tiles]]
puts $channel "\n$skew_summary"
close $channel
puts $skew_summary

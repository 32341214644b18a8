source [file join [file dirname [info script]] .. common settings.tcl]
source $::env(CLOCK_ARRIVAL_HOOK)

# The clock arrival of the tiles' registers and of the top's, flat: the top's netlist of a stage with
# its parasitics, each tile from its hand-off netlist and parasitics, at one mode and corner. The
# port delays of flat timing count from the mean over all these registers, the top's own timing
# from the mean over its own; writes MODE CORNER lines to OUT: the top's mean and count, the flat
# mean, and each tile's clk pin arrival and registers' mean, in ps, midway between early and late.
set mode $::env(MODE)
set corner $::env(CORNER)
read_libraries [list $corner]
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design -hier hrn_top
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ hrn_tile*" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} { error "expected 8 instances of hrn_tile, found [llength $tiles]: $tiles" }
proc read_parasitics {} {
    global tiles
    read_spef $::env(TOP_SPEF)
    foreach tile $tiles { read_spef -path $tile $::env(TILE_SPEF) }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

set clock [dict get {func clk shift scan_clk} $mode]
set sinks [clock_sink_arrivals $clock]
if {[dict size $sinks] != 1} { error "expected one corner of clock arrivals, found [dict keys $sinks]" }
set pins [lindex $sinks 1]
set top_sum 0.0
set top_count 0
foreach tile $tiles { set sum($tile) 0.0; set count($tile) 0 }
dict for {pin time} $pins {
    set tile [lindex [split [get_full_name $pin] /] 0]
    if {[info exists sum($tile)]} {
        set sum($tile) [expr {$sum($tile) + $time}]
        incr count($tile)
    } else {
        set top_sum [expr {$top_sum + $time}]
        incr top_count
    }
}
set channel [open $::env(OUT) a]
puts $channel [format "%s %s top_mean %.4f top_registers %d flat_mean %.4f registers %d" $mode $corner \
    [expr {$top_sum / $top_count}] $top_count [mean_sink_arrival $pins] [dict size $pins]]
foreach tile $tiles {
    if {!$count($tile)} { error "no registers found in $tile" }
    with_output_to_variable text { report_arrival -digits 6 [get_pins $tile/clk] }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "clock arrival at $tile/clk not understood: $text"
    }
    puts $channel [format "%s %s %s pin %.4f mean %.4f registers %d" $mode $corner $tile \
        [expr {($early + $late) / 2}] [expr {$sum($tile) / $count($tile)}] $count($tile)]
}
close $channel

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow common settings.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set report $out_dir/$mode.$corner.rpt
file mkdir $out_dir

# every cell by its own Liberty; the tile is timed from its netlist, not from its timing view
read_libraries [list $corner]
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
# the hierarchy is kept because read_spef -path takes the tile's nets that leave by its ports only then
link_design -hier hrn_top

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ hrn_tile*" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} { error "expected 8 instances of hrn_tile, found [llength $tiles]: $tiles" }

# parasitics of the top, and the tile's once for each instance
proc read_parasitics {} {
    global tiles
    read_spef $::env(TOP_SPEF)
    foreach tile $tiles { read_spef -path $tile $::env(TILE_SPEF) }
}
read_parasitics

# the SDC places port delays at the mean arrival of the built tree; a load set after the
# parasitics is timed wrongly until they are read again, so the files are read a second time
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

# every driver must have its wires, or a tile without parasitics would pass; outputs that
# drive nothing (unused full-adder and tie outputs) are left out of the extraction
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "parasitic annotation report not understood: $line" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend unannotated $name }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not understood:\n$annotation"
}

# slacks
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]

set channel [open $report w]
puts $channel "flat timing, mode $mode, corner $corner"
puts $channel "top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF)"
puts $channel "tile netlist $::env(TILE_NETLIST), parasitics $::env(TILE_SPEF) at [join $tiles {, }]"
puts $channel "constraints $::env(SDC)\n"
puts $channel [join [regexp -all -inline -line {^Found.*$} $annotation] \n]
puts $channel "[llength $unannotated] unannotated drivers with loads: [lrange $unannotated 0 19]\n"
close $channel
report_clock_properties >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report

set summary [format "flat %s %s setup_wns %.2f tns %.2f hold_wns %.2f tns %.2f violations setup %d hold %d unannotated %d partial %d" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $setup_violations $hold_violations [llength $unannotated] $partial]
set channel [open $report a]
puts $channel "\n$summary"
close $channel
puts $summary

if {[info exists ::env(CLOCK_SKEW)] && $::env(CLOCK_SKEW)} { source [file join $script_dir clock_skew.tcl] }

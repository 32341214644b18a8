source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] alignment.tcl]

# The tiles' registers are clocked earlier than the top's: each tile's clk pin gets a buffer whose
# delay brings the tile's registers to the top's mean at FF, where hold is decided. Port delays then
# count from the same mean in the top's own timing and in flat timing, and the paths from the tiles
# to the egress registers, the most in need of hold delay, gain that much hold slack.
set ::clock_tree_built 1
set modes [list func $sdc_file shift $::env(SHIFT_SDC_FILE)]
load_timed_stage routed $build_dir/routed.spef $modes {fast slow} $tile_lefs $tile_views
set_routing_layers -signal M2-M7 -clock M4-M7
set measured [read_flat_clock $::env(FLAT_CLOCK)]
report_flat_clock routed $measured
report_scene_slacks routed

# the clock tree's own Vt, from small to large; a tile whose registers come less than this much
# before the top's keeps its clock as it is
set candidates {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set least_offset 1.0

remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set_mode func_fast
set figures [dict get $measured func fast]
set top_mean [dict get $figures top_mean]
set aligned {}
dict for {cell values} [dict get $figures tiles] {
    set offset [expr {$top_mean - [dict get $values mean]}]
    if {$offset < $least_offset} {
        puts [format "%s: registers %+.1f ps from the top's, left as they are" $cell [expr {-$offset}]]
        continue
    }
    set pin [get_pins $cell/clk]
    set before [clock_pin_arrival func_fast clk $pin]
    # the buffer stands just outside the tile, across from its clk pin
    set iterm [[$block findInst $cell] findITerm clk]
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) + 0.3}]
    set old_net [get_full_name [get_nets -of_objects $pin]]
    set buffer [insert_buffer -buffer_cell [lindex $candidates 0] -load_pins $pin -location [list $x $y] \
        -buffer_name ${cell}_clk_align -net_name ${cell}_clk_align]
    set name [get_full_name $buffer]
    set best {}
    foreach master $candidates {
        replace_cell $name $master
        set after [clock_pin_arrival func_fast clk $pin]
        set input [clock_pin_arrival func_fast clk [get_pins $name/A]]
        set miss [expr {abs($after - $before - $offset)}]
        puts [format "  %s %s: clk pin %+.2f ps (buffer input %+.2f), miss %.2f" $cell $master [expr {$after - $before}] [expr {$input - $before}] $miss]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $master $miss [expr {$after - $before}]] }
    }
    # the smallest buffer may move a tile that is only a little ahead further than it stood
    if {[lindex $best 1] >= $offset} {
        remove_buffers $buffer
        puts [format "%s: registers %.1f ps before the top's, left as they are: the nearest buffer would miss by %.1f ps" $cell $offset [lindex $best 1]]
        continue
    }
    replace_cell $name [lindex $best 0]
    # the new net is a leaf of the clock tree, with the old one's routing rule
    set new_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set old [$block findNet $old_net]
    $new_net setSigType CLOCK
    if {[$old getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$old getNonDefaultRule] }
    puts [format "%s: registers %.1f ps before the top's; %s at (%.2f, %.2f) adds %.1f ps" $cell $offset [lindex $best 0] $x $y [lindex $best 2]]
    lappend aligned $cell
}
puts "tiles aligned: [llength $aligned]"

detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/aligned.drc.rpt

set fillers {}
foreach flavour {R L SL} {
    foreach cell {FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement
source $::env(WIRING_CHECK_HOOK)
save_stage aligned

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] alignment.tcl]

# sign-off times hold at the typical corner as well
dict set tile_views typical $tile_dir/hrn_tile_typical.lib
set ::clock_tree_built 1
set modes [list func $sdc_file shift $::env(SHIFT_SDC_FILE)]
load_timed_stage aligned $build_dir/aligned.spef $modes {fast typical slow} $tile_lefs $tile_views
set_routing_layers -signal M2-M7 -clock M4-M7

# the aligned design as sign-off reads it
report_clock_skew
report_port_registers clk
report_hold_buffers
report_scene_slacks aligned
report_stage_figures aligned

remove_fillers

# placement kept the scan enable tree whole but moved its sinks after it was built, so some nets run
# far; sign-off read their slew 35% above the layout tool's extraction, so they are held to 70% of the
# limit. So are the nets of the hold delay chains, where sign-off found one at 410 ps. Every other net
# is held for the repair, since that margin on all nets cost 47 ps of setup here. The scan enable's
# nets are found from its port through buffers and inverters, since the route stage's slew buffers
# on the tree give their nets other names (one of them read 431 ps at SS in sign-off, r20).
proc hold_chain_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}
set enable_nets [scan_enable_nets]
set enable [dict create]
foreach net $enable_nets { dict set enable $net 1 }
puts "scan enable nets: [llength $enable_nets]"
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $enable $net] || [$net isDoNotTouch] || [hold_chain_net $net]} continue
    $net setDoNotTouch 1
    lappend held $net
}
foreach net $enable_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 0 }
    }
}
global_route -start_incremental
repair_design -slew_margin 30
foreach net $held { $net setDoNotTouch 0 }

# hold in both modes at every corner; what the route stage leaves is under 10 ps, which the smallest
# delay cell covers in finer steps than the two large ones. The margin of 1.5 ps covers the reroute
# (0.6 ps) and a reference pin for the port delays that sign-off places up to 0.7 ps earlier at FF.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set hold_margin 1.5
set setup_margin 8

# hold against flat timing as well (alignment.tcl)
set measured [read_flat_clock $::env(FLAT_CLOCK)]
report_flat_clock aligned $measured
set leads [flat_leads $measured 1.0]
apply_flat_leads $leads
source $::env(HOLD_REPAIR_HOOK)

# Hold delay that the ends no longer need. The route stage pads hold before the align stage moves the
# tiles' clocks, and the tail of a path may carry a hold buffer for a branch that later repair padded
# on its own. A hold buffer goes if the worst hold path through it, in every fast and typical scene
# (the flat lead and the tiles' derate still applied), keeps the hold margin and 1 ps more once the
# buffer's own delay is taken off. Those on the slowest paths at SS are judged first, for the setup
# margin.
proc hold_buffers_on_slow_paths {scene below} {
    set found {}
    foreach path [find_timing_paths -path_delay max -slack_max $below -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne "" && [string match hold* [get_full_name $cell]] && [get_property $pin direction] eq "output"} {
                dict set found [get_full_name $cell] 1
            }
        }
    }
    dict keys $found
}
proc hold_room_without {name scenes} {
    set room 1e9
    foreach scene $scenes {
        set_mode $scene
        # the worst path of each path group through the buffer
        foreach path [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1] {
            set at {}
            foreach point [get_property $path points] { dict set at [get_full_name [get_property $point pin]] [get_property $point arrival] }
            if {![dict exists $at $name/A] || ![dict exists $at $name/Y]} { return -1e9 }
            set delay [expr {[dict get $at $name/Y] - [dict get $at $name/A]}]
            set room [expr {min($room, [get_property $path slack] - $delay)}]
        }
    }
    return $room
}
# one at a time, so that two buffers on one path are judged each after the other's removal
set recover_below 15
set_mode func_slow
set removed 0
set slow_paths [hold_buffers_on_slow_paths func_slow $recover_below]
foreach name $slow_paths {
    set room [hold_room_without $name {func_fast shift_fast func_typical shift_typical}]
    puts [format "hold buffer %s on a path under %.0f ps at SS: %.1f ps of hold left without it" $name $recover_below $room]
    if {$room >= $hold_margin + 1.0} {
        set cell [get_cells $name]
        if {[llength $cell] == 1} { remove_buffers $cell; incr removed }
    }
}
set_mode func_slow
puts "hold buffers removed from slow paths: $removed"

set judged [dict create]
foreach name $slow_paths { dict set judged $name 1 }
set removed 0
foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {[dict exists $judged $name]} continue
    if {[hold_room_without $name {func_fast shift_fast func_typical shift_typical}] >= $hold_margin + 1.0} {
        remove_buffers $cell
        incr removed
    }
}
puts "hold buffers removed elsewhere: $removed"

# a removal also changes the load of the buffer's driver, so the ends that now miss are padded again
source $::env(HOLD_REPAIR_HOOK)
set_mode func_slow

clear_flat_leads $leads
set_mode func_fast
report_hold_buffers
report_scene_slacks repaired

detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/repaired.drc.rpt

set fillers {}
foreach flavour {R L SL} {
    foreach cell {FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement
source $::env(WIRING_CHECK_HOOK)
save_stage repaired

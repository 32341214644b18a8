source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
read_libraries
set ::clock_tree_built 1
load_stage routed
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
pad_data_inverters
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# the scan enable's nets, from its port to the scan flops, are held to 70% of the slew limit, since
# sign-off read them 35% above this extraction. They are traced from the port, because placement's
# repairs add buffers below the tree's leaves (rebuffer618 drove 82 enables of the control unit at
# 374 ps in sign-off, r23). Every other net is held for the repair: the same margin on all nets put
# a slew buffer into a merger path and cost 26 ps of setup.
set enable [dict create]
foreach net [scan_enable_nets] { dict set enable $net 1 }
puts "scan enable nets: [dict size $enable]"
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $enable $net] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
foreach net [dict keys $enable] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 0 }
    }
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 30
foreach net $held { $net setDoNotTouch 0 }
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build_dir/final.drc.rpt

set fillers {}
foreach flavour {R L SL} {
    foreach cell {FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement
source $::env(WIRING_CHECK_HOOK)

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_figures final
save_stage final

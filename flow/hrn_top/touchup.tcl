source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] alignment.tcl]

# The ECO stage judges its hold buffers on the aligned stage's parasitics, and a net that a removed
# buffer joined keeps them until it is routed again: on its final extraction, a trial's input end had
# 2.7 ps less hold than the stage had given it. Here the routed ECO is timed on its own extraction and
# the ends that miss the margin, with the flat lead, are padded once more.
dict set tile_views typical $tile_dir/hrn_tile_typical.lib
set ::clock_tree_built 1
set modes [list func $sdc_file shift $::env(SHIFT_SDC_FILE)]
load_timed_stage repaired $build_dir/repaired.spef $modes {fast typical slow} $tile_lefs $tile_views
set_routing_layers -signal M2-M7 -clock M4-M7
report_hold_buffers
report_scene_slacks extracted

# the ECO stage's margins; the flat lead from the repaired top's own measurement
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set hold_margin 1.5
set setup_margin 8
set measured [read_flat_clock $::env(FLAT_CLOCK)]
report_flat_clock repaired $measured
set leads [flat_leads $measured 1.0]
apply_flat_leads $leads
report_scene_slacks "extracted, with the flat lead"

remove_fillers
global_route -start_incremental
source $::env(HOLD_REPAIR_HOOK)
clear_flat_leads $leads
set_mode func_fast
report_hold_buffers

detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/final.drc.rpt

set fillers {}
foreach flavour {R L SL} {
    foreach cell {FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement
source $::env(WIRING_CHECK_HOOK)
save_stage final

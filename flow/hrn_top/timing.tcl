source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] modes.tcl]

# the final design on its own extraction, both modes at every corner, as sign-off times it
dict set tile_views typical $tile_dir/hrn_tile_typical.lib
set ::clock_tree_built 1
set modes [list func $sdc_file shift $::env(SHIFT_SDC_FILE)]
load_timed_stage final $build_dir/final.spef $modes {fast typical slow} $tile_lefs $tile_views

report_clock_skew
report_port_registers clk
report_hold_buffers
report_scene_slacks final
report_stage_figures final

source [file join [file dirname [info script]] setup.tcl]

# one corner a session, so that each view has its own clock-to-output; the constraints leave out the
# port drivers, which the timing model would otherwise count into every arc
set corner $::env(CORNER)
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "placed"}]
read_libraries [list $corner]
read_db $build_dir/$source.odb

# the final tile is timed with its built tree and extracted wires, so the views carry its clock latency
if {$source eq "placed"} {
    read_sdc $::env(ABSTRACT_SDC)
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_SDC)
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

write_timing_model -library_name hrn_tile_$corner -cell_name hrn_tile $build_dir/hrn_tile_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $build_dir/hrn_tile.lef }

# a saved stage timed in both modes, each with a scene for every corner, on the parasitics of the
# open extraction (tools/README.rst); the port delays count from the mean clock arrival on these
# wires, so each mode's constraints are read once the wires are known, and the wires again after them
proc load_timed_stage {stage spef shift_sdc corners macro_views} {
    set_mode func
    load_stage $stage
    set_propagated_clock [all_clocks]
    foreach corner $corners { read_spef -corner $corner $spef }
    read_constraints
    foreach corner $corners { read_spef -corner $corner $spef }

    set_mode shift
    foreach corner $corners {
        set code [dict get {slow SS typical TT fast FF} $corner]
        define_scene shift_$corner -mode shift -liberty [concat [corner_libraries $code] [dict get $macro_views $corner]]
        read_spef -corner shift_$corner $spef
    }
    read_sdc -mode shift $shift_sdc
    set_propagated_clock [all_clocks]
    foreach corner $corners { read_spef -corner shift_$corner $spef }
    set_mode func
}

# setup and hold by mode and corner
proc report_scene_slacks {stage} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "%s %s: setup wns %.1f hold wns %.1f" $stage $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
}

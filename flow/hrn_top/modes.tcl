# a saved stage timed on the parasitics of the open extraction (tools/README.rst), with each mode
# and corner a mode of its own with one scene, as sign-off times them; port delays count from the
# mean clock arrival on these wires, so the constraints are read once the wires are known, and the
# wires again after them. A later mode of the same clock also sees the arrivals of the earlier ones
# when it places its port delays, so the corners come in the order given, the fast one first.
proc load_timed_stage {stage spef mode_constraints corners macro_lefs macro_views} {
    global tech_lef cell_lefs build_dir platform_dir dont_use
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef -library $lef }
    foreach corner $corners {
        set code [dict get {slow SS typical TT fast FF} $corner]
        set libraries($corner) [concat [corner_libraries $code] [dict get $macro_views $corner]]
        foreach library $libraries($corner) { read_liberty $library }
    }
    read_db $build_dir/$stage.odb

    foreach {mode sdc} $mode_constraints {
        foreach corner $corners {
            set scene ${mode}_$corner
            set_mode $scene
            define_scene $scene -mode $scene -liberty $libraries($corner)
            read_spef -corner $scene $spef
            read_sdc $sdc
            set_propagated_clock [all_clocks]
            read_spef -corner $scene $spef
        }
    }
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
    set_mode [lindex $mode_constraints 0]_[lindex $corners 0]
}

# setup and hold by mode and corner
proc report_scene_slacks {stage} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "%s %s: setup wns %.1f hold wns %.1f" $stage $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
}

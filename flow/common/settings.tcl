set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set utilization 0.62

# every threshold flavour, slow and fast corners
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {R L SL} { file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set library_dir $platform_dir/lib/NLDM
proc corner_libraries {corner} {
    global library_dir
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} { lappend files $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
        lappend files $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx* SDFL*}

proc read_libraries {{corners {slow fast}} {macro_lefs {}} {macro_views {}}} {
    global tech_lef cell_lefs
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef -library $lef }
    define_corners {*}$corners
    foreach corner $corners {
        set code [dict get {slow SS typical TT fast FF} $corner]
        foreach lib [corner_libraries $code] { read_liberty -corner $corner $lib }
        if {[dict exists $macro_views $corner]} {
            foreach lib [dict get $macro_views $corner] { read_liberty -corner $corner $lib }
        }
    }
}

proc read_constraints {} {
    global platform_dir sdc_file dont_use
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

proc load_stage {stage} {
    global build_dir
    read_db $build_dir/$stage.odb
    read_constraints
}

proc save_stage {stage {with_def 1}} {
    global build_dir
    write_db $build_dir/$stage.odb
    if {$with_def} { write_def $build_dir/$stage.def }
}

# one pin on the north or south edge, centred on the nearest track of its layer
proc place_edge_pin {name edge x} {
    global pin_layer pin_pitch pin_offset die_height
    set track [expr {round(($x - $pin_offset) / $pin_pitch)}]
    set x [expr {$pin_offset + $track * $pin_pitch}]
    set y [expr {$edge eq "north" ? $die_height : 0}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
}

proc report_stage_timing {stage} {
    global build_dir
    set report $build_dir/$stage.timing.rpt
    report_worst_slack -max -digits 1 > $report
    report_tns -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
    report_design_area >> $report
    puts "$stage: wns [format %.1f [worst_slack -max]] tns [format %.1f [total_negative_slack -max]]"
}

source $::env(CLOCK_ARRIVAL_HOOK)

# clock arrival of the registers on port paths against the mean of all registers, per corner
proc report_port_registers {clock} {
    set arrivals [clock_sink_arrivals $clock]
    set inputs [lsearch -all -inline -not [all_inputs -no_clocks] [get_ports scan_en]]
    set ends [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]]
    set names [lsort -unique [lmap pin $ends { get_full_name [get_cells -of_objects $pin] }]]
    dict for {corner pins} $arrivals {
        set by_name [dict create]
        dict for {pin time} $pins { dict set by_name [get_full_name [get_cells -of_objects $pin]] $time }
        set mean [mean_sink_arrival $pins]
        set low 1e9
        set high -1e9
        set count 0
        foreach name $names {
            if {![dict exists $by_name $name]} continue
            set time [dict get $by_name $name]
            set low [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
            incr count
        }
        set all [dict values $pins]
        puts [format "clock %s %s: registers %.1f to %.1f ps, mean %.1f; %d port registers %.1f to %.1f (%+.1f %+.1f from the mean)" \
            $clock $corner [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean $count $low $high \
            [expr {$low - $mean}] [expr {$high - $mean}]]
    }
}

# buffers that hold repair inserted, against the area of all cells but fillers and taps
proc report_hold_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set hold_area 0.0
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isBlock]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set total [expr {$total + $area}]
        if {[string match hold* [$inst getName]]} {
            incr count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    puts [format "hold buffers: %d, %.1f um2 of %.1f um2 (%.2f%%)" $count $hold_area $total [expr {100 * $hold_area / $total}]]
}

# setup, hold and the stage's timing report; hold is read at the fast corner's worst
proc report_stage_figures {stage} {
    report_stage_timing $stage
    puts [format "%s: hold wns %.1f tns %.1f" $stage [worst_slack -min] [total_negative_slack -min]]
    report_check_types -max_slew -max_capacitance -violators
}

# detailed routing starts only on a placement that nearly meets timing, judged on the clocks' own
# path groups: the reset's bound ignores clock latency while its input delay counts from a
# register's arrival, and global route reads the tree about 100 ps slower than the extraction does,
# so that bound is timed after routing
proc route_gate {share} {
    set period [get_property [lindex [all_clocks] 0] period]
    set groups [lmap clock [all_clocks] { get_full_name $clock }]
    set worst [lindex [find_timing_paths -path_delay max -path_group $groups -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} { error "route gate: no timed path in the groups $groups" }
    set wns [get_property $worst slack]
    if {$wns < -$share * $period} {
        error [format "setup misses by %.1f ps at global route, over %.0f%% of the period: not routed" [expr {-$wns}] [expr {100 * $share}]]
    }
}

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
read_libraries
load_stage placed
set_routing_layers -signal M2-M6 -clock M4-M6
pad_data_inverters

# the tree runs on M5 and above, whose resistance is far below the platform's default for clocks;
# LVT buffers keep the insertion delay near 200 ps, so the 5% derates take less of the period.
# Leaves drive 32 registers at most, which takes a third off a full leaf's current: two leaves of
# 33 and 46 registers, one above the other, drew the tile's worst drop from their shared VDD rail.
set_wire_rc -clock -layer M5
set tree_options {-root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    -sink_clustering_enable -sink_clustering_size 32}
set tree_skew 30
source $::env(CLOCK_TREE_HOOK)
set_propagated_clock [all_clocks]

# planned skew: every pipeline register sits behind a clock gate, and each gate drives its own
# branch from the same level of the tree, so an S1 register and the S2 register that it feeds share
# only the first 105 ps of their clock; the derates on the 95 ps that they do not share cost the
# decoder's sums (S1 to S2) 20 ps. The S1 gate moves one level up the tree and is sized so that S1
# is clocked 10 ps before the mean, which the inputs into S1 can give. The S3 gate is sized a
# little late for the S2 to S3 paths, but no more, since S3 feeds the skid gate's enable, whose
# check lies at the top of the tree.
estimate_parasitics -placement
set plan [dict create u_main_gate.u_icg -10 u_residue.u_step_gate.u_icg 3]
set gate_sizes {ICGx8DC ICGx6p67DC ICGx5p33DC ICGx4DC ICGx3 ICGx2}
set gate_flavours {SL L R}

proc register_clock_pins {{gate ""}} {
    if {$gate eq ""} { return [all_registers -edge_triggered -clock_pins] }
    set output [get_pins -of_objects [get_cells $gate] -filter "direction == output"]
    return [get_pins -quiet [get_fanout -from $output -endpoints_only -flat] -filter "name == CLK"]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

set tree_mean [mean_arrival [register_clock_pins]]
dict for {gate offset} $plan {
    set pins [register_clock_pins $gate]
    set target [expr {$tree_mean + $offset}]
    if {[mean_arrival $pins] > $target} {
        set clock_pin [[[ord::get_db_block] findInst $gate] findITerm CLK]
        set driver [[[$clock_pin getNet] getFirstOutput] getInst]
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
    }
    set best ""
    foreach size $gate_sizes {
        foreach flavour $gate_flavours {
            replace_cell [get_cells $gate] ${size}_ASAP7_75t_$flavour
            estimate_parasitics -placement
            set error [expr {abs([mean_arrival $pins] - $target)}]
            if {$best eq "" || $error < [lindex $best 1]} { set best [list ${size}_ASAP7_75t_$flavour $error] }
        }
    }
    replace_cell [get_cells $gate] [lindex $best 0]
    set_dont_touch [get_cells $gate]
    estimate_parasitics -placement
    puts [format "planned skew: %s %s, registers %.1f ps against a mean of %.1f (aim %+.1f)" $gate [lindex $best 0] \
        [mean_arrival $pins] $tree_mean $offset]
}

# Clock buffers keep other cells off the few sites beside them, which spreads the current on their
# rail segment: a leaf buffer with a row of inverters next to it between two M5 straps drew the
# tile's worst drop (4.27 mV against 4.2, r23).
# Legalizing with the padding comes before the repairs, which then see the cells where they stay.
set_placement_padding -instances [get_cells clkbuf_*] -left 12 -right 12
detailed_placement

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_port_registers clk
report_hold_buffers
report_stage_figures cts
save_stage cts

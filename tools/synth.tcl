# gatesyn script; the make include passes the design through the environment
set top $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner, every threshold flavour
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                   AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                   SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $library_dir/asap7sc7p5t_[subst $group]
    }
}
foreach view [split $::env(MACRO_LIBS)] {
    if {$view ne ""} { read_liberty $view }
}

# flops are swapped for SDFH scan flops after the floorplan, so only flops with a scan twin are
# allowed; full scan also rules out latches outside the clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx*}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes [split $::env(BLACKBOXES)]
set options [list -top $top]
foreach box $blackboxes { if {$box ne ""} { lappend options -blackbox $box } }
read_rtl {*}$options {*}[split $::env(SOURCES)]
read_sdc -read_dir /opt/signoff $::env(SDC)

# the late cell derate is set again to SYNTH_LATE_DERATE, which is the constraints' own 1.05, so
# synthesis times the paths with the layout's derate and keeps no margin beyond it
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay

# instantiated clock gates stay, including the ones whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort $::env(SYNTH_EFFORT)
report_results
report_cell_usage -flat > $::env(REPORT_DIR)/synth_cells.rpt
report_design_area > $::env(REPORT_DIR)/synth_area.rpt
report_checks -path_count 20 > $::env(REPORT_DIR)/synth_paths.rpt
write_register_record -flat $::env(REPORT_DIR)/synth_registers.tsv
write_netlist -flat $::env(NETLIST)

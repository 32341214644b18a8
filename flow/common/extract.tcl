source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[info exists ::env(MACRO_LEFS)]} { foreach lef $::env(MACRO_LEFS) { read_lef $lef } }
read_def $::env(DEF)

# the technology LEF gives the cuts no resistance, so each cut layer takes the kit's value per cut
# in ohms, as setRC.tcl gives it to the estimates; with none the vias of the clock tree read as shorts
set tech [ord::get_db_tech]
foreach {layers ohms} {{V1 V2 V3} 17.2 {V4 V5} 11.8 {V6 V7} 8.2 {V8 V9} 6.3} {
    foreach name $layers { [$tech findLayer $name] setResistance $ohms }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)

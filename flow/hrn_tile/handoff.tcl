source [file join [file dirname [info script]] setup.tcl]
read_libraries {slow}
read_db $::env(FINAL_DB)
source $platform_dir/setRC.tcl

write_verilog $build_dir/$design.v
write_verilog -include_pwr_gnd $build_dir/$design.pg.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$design.spef

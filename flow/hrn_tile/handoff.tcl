source [file join [file dirname [info script]] setup.tcl]
read_libraries {slow}
read_db $::env(FINAL_DB)

write_verilog $build_dir/$design.v
write_verilog -include_pwr_gnd $build_dir/$design.pg.v

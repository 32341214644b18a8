source [file join [file dirname [info script]] setup.tcl]
# a stage's netlist, for the flat clock measurement
read_libraries {slow} $tile_lefs $tile_views
read_db $build_dir/$::env(STAGE).odb
write_verilog $build_dir/$::env(STAGE).v

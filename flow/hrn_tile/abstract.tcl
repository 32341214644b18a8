source [file join [file dirname [info script]] setup.tcl]

# one corner a session, so that each view has its own clock-to-output; the constraints leave out the
# port drivers, which the timing model would otherwise count into every arc
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/placed.odb
read_sdc $::env(ABSTRACT_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name hrn_tile_$corner -cell_name hrn_tile $build_dir/hrn_tile_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $build_dir/hrn_tile.lef }

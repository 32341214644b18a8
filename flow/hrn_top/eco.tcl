source [file join [file dirname [info script]] setup.tcl]
read_libraries {slow fast} $tile_lefs $tile_views
load_stage routed

# no change is made here yet; the stage copies the routed database
puts "eco: no changes"
save_stage eco

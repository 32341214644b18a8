source [file join [file dirname [info script]] setup.tcl]
read_libraries
load_stage routed

# no change is made here yet; the stage copies the routed database
puts "eco: no changes"
save_stage eco

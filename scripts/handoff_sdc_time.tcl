source [file join [file dirname [info script]] handoff_timing.tcl]

# the generated constraints in a session of their own, with no flow variable, as a chip team reads them
load_netlist
read_sdc $::env(SDC)
read_spef $spef
write_slacks $::env(OUT)
puts "written $::env(OUT)"

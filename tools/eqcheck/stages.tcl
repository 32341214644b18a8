# the flow's synthesis with its inner stages kept as hints; -stages leaves the netlist unchanged
rename synthesize flow_synthesize
proc synthesize {args} { flow_synthesize {*}$args -stages $::env(STAGES) }
source [file join [file dirname [info script]] .. synth.tcl]

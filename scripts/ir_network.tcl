# writes each rail's resistive network at the virus power as a SPICE deck, for scripts/ir_path.py
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
file mkdir $out
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach lef [split [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# the kit's sheet and cut resistances, in ohms, which sign-off's drop analysis also takes
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}

# each instance's power from sign-off's power report; a hardened block's from its own run
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
set power [dict create]
set handle [open $::env(POWER_TSV)]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set power $name $total
}
close $handle
foreach {master watts} [expr {[info exists ::env(MACRO_POWER)] ? $::env(MACRO_POWER) : ""}] {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { dict set power [$inst getName] $watts }
    }
}
set supplied 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $power $name] || [dict get $power $name] <= 0} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
    incr supplied
}
if {$supplied == 0} { error "no instance power was read from $::env(POWER_TSV)" }

# each rail is fed over its pins, in 2 um squares along each pin box
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
    set volts [expr {$name eq "VDD" ? $::env(SUPPLY) : 0.0}]
    set handle [open $out/$name.vsrc w]
    set points 0
    foreach port [[$block findNet $name] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set along [expr {[$box dx] > [$box dy] ? "x" : "y"}]
                set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
                for {set step [expr {1.0 - $length / 2}]} {$step < $length / 2} {set step [expr {$step + 2.0}]} {
                    if {$along eq "x"} {
                        puts $handle "[expr {$x + $step}], $y, 2.0, $volts"
                    } else {
                        puts $handle "$x, [expr {$y + $step}], 2.0, $volts"
                    }
                    incr points
                }
            }
        }
    }
    close $handle
    if {$points == 0} { error "$name has no pin to feed it" }
    analyze_power_grid -net $name -vsrc $out/$name.vsrc
    write_pg_spice -net $name -vsrc $out/$name.vsrc $out/$name.sp
}

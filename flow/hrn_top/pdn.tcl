source [file join [file dirname [info script]] setup.tcl]
read_libraries {slow fast} $tile_lefs $tile_views
load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump sites on a 50 um checkerboard, centred on the die
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set bump_pitch 50.0
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {max(1, int(floor($die_height / $bump_pitch)))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# band cells: rails, M5 and M6 straps as in the tile. M7 straps over the whole die take the band
# straps and each tile's M6 pins. M8 and M9 carry power only, so both are meshes of straps at the
# deck's widest (2 um) and closest (1 um apart)
set mesh_width 2.0
set mesh_pitch [expr {2 * ($mesh_width + 1.0)}]
set landing 30.0
set core_width [expr {[$core dx] / double($dbu)}]
set end_zone [expr {$first_x - $landing / 2 - $core_x}]

# M9 straps, VDD and VSS alternating, except beyond the landings of the end bump columns, where every
# strap is VSS: those columns' corner bumps are VDD, so VSS reaches the die's ends only from the
# middle row. M7 keeps both nets there, since the band cells at the ends take VDD from it.
proc vertical_straps {layer width pitch} {
    global core_width end_zone
    set step [expr {$pitch / 2}]
    set margin [expr {($step - $width) / 2}]
    set pairs [expr {int(floor(($core_width - 2 * $end_zone) / $pitch))}]
    set offset [expr {($core_width - $pairs * $pitch) / 2 + $margin}]
    add_pdn_stripe -grid top_grid -layer $layer -width $width -spacing [expr {$step - $width}] -pitch $pitch \
        -offset $offset -number_of_straps $pairs -starts_with POWER
    set count [expr {int(floor(($offset - $margin) / $step))}]
    foreach first [list [expr {$offset - $count * $step}] [expr {$offset + $pairs * $pitch}]] {
        add_pdn_stripe -grid top_grid -layer $layer -nets VSS -width $width -spacing [expr {$step - $width}] \
            -pitch $step -offset $first -number_of_straps $count
    }
}

define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 2.0
add_pdn_stripe -grid top_grid -layer M8 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 1.0
vertical_straps M9 $mesh_width $mesh_pitch

add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# each tile's M6 strap pins join the M7 straps above them
define_pdn_grid -name tile_grid -macro -cells hrn_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# the bumps are the block's supply pins: each is the set of M9 strap pieces of its net under its
# landing, and sign-off feeds the rail there
set m9 [[$block getTech] findLayer M9]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set port [odb::dbBTerm_create $net $name]
    $port setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $port setIoType INOUT
    set supply($name) $port
    set straps($name) {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} { lappend straps($name) [list [$box xMin] [$box xMax]] }
        }
    }
}
set half [expr {round($landing / 2 * $dbu)}]
set bump_map [open $build_dir/bumps.csv w]
puts $bump_map "site,net,x_um,y_um,landing_um,m9_straps"
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {round(($first_x + $column * $bump_pitch) * $dbu)}]
        set y [expr {round(($first_y + $row * $bump_pitch) * $dbu)}]
        set pin [odb::dbBPin_create $supply($name)]
        set pieces 0
        foreach strap $straps($name) {
            lassign $strap west east
            if {$west < $x - $half || $east > $x + $half} continue
            odb::dbBox_create $pin $m9 $west [expr {$y - $half}] $east [expr {$y + $half}]
            incr pieces
        }
        if {$pieces == 0} { error "bump at column $column, row $row lands on no $name strap" }
        $pin setPlacementStatus FIRM
        lappend landed $pieces
        puts $bump_map [format "C%dR%d,%s,%.3f,%.3f,%.1f,%d" $column $row $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $landing $pieces]
    }
}
close $bump_map
puts "bumps: $columns x $rows, M9 straps under each: [lsort -integer -unique $landed]"

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn

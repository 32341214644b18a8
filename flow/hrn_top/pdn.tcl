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

# M9 straps in one group a bump column, each from the west edge of that column's landings, so that
# every landing holds five straps of its own net. Beyond the end columns' landings every strap is
# VSS: those columns' corner bumps are VDD, so VSS reaches the die's ends only from the middle row.
# The nets' order turns over after the middle column, so that at both ends the landing's outer strap
# is VSS and lies next to the end zone's straps. The grid generator drops a strap that stands 2 um or
# less from one of another group, so the end zones keep 2.5 um from the landings' straps. M7 keeps
# both nets in the end zones, since the band cells there take VDD from it.
proc vertical_straps {layer width} {
    global columns first_x bump_pitch landing core_x core_width
    set step [expr {$width + 1.0}]
    set pairs [expr {(int(floor(($bump_pitch - $width - 1.0) / $step)) + 1) / 2}]
    set last_pairs [expr {(int(floor(($landing - $width) / $step)) + 1) / 2}]
    set middle [expr {($columns - 1) / 2}]
    set planned 0
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$first_x + $column * $bump_pitch - $landing / 2 + $width / 2 - $core_x}]
        set number [expr {$column == $columns - 1 ? $last_pairs : $pairs}]
        add_pdn_stripe -grid top_grid -layer $layer -nets [expr {$column <= $middle ? {VSS VDD} : {VDD VSS}}] \
            -width $width -spacing [expr {$step - $width}] -pitch [expr {2 * $step}] -offset $first -number_of_straps $number
        incr planned [expr {2 * $number}]
    }
    set gap 2.5
    set west_end [expr {$first_x - $landing / 2 - $gap - $width / 2 - $core_x}]
    set east_end [expr {$first_x + ($columns - 1) * $bump_pitch + $landing / 2 - $step + $width + $gap + $width / 2 - $core_x}]
    set west_count [expr {int(floor(($west_end - $width / 2) / $step)) + 1}]
    set east_count [expr {int(floor(($core_width - $width / 2 - $east_end) / $step)) + 1}]
    add_pdn_stripe -grid top_grid -layer $layer -nets VSS -width $width -spacing [expr {$step - $width}] \
        -pitch $step -offset [expr {$west_end - ($west_count - 1) * $step}] -number_of_straps $west_count
    add_pdn_stripe -grid top_grid -layer $layer -nets VSS -width $width -spacing [expr {$step - $width}] \
        -pitch $step -offset $east_end -number_of_straps $east_count
    expr {$planned + $west_count + $east_count}
}

define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08

# beyond the end bump columns the bands draw VSS from the middle row alone, and their rails were the
# largest part of the drop there after M9 and M8, so the rails meet M5 twice as often
set m5_pitch 4.32
set m5_first [expr {1.08 + $m5_pitch / 2}]
set west_pairs [expr {int(floor(($first_x - $core_x - $m5_first) / $m5_pitch)) + 1}]
set east_start [expr {int(ceil(($first_x + ($columns - 1) * $bump_pitch - $core_x - $m5_first) / $m5_pitch))}]
set east_pairs [expr {int(floor(($core_width - 0.312 - $m5_first) / $m5_pitch)) - $east_start + 1}]
foreach {start pairs} [list 0 $west_pairs $east_start $east_pairs] {
    add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
        -offset [expr {$m5_first + $start * $m5_pitch}] -number_of_straps $pairs
}
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 2.0
add_pdn_stripe -grid top_grid -layer M8 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 1.0
set m9_planned [vertical_straps M9 $mesh_width]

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
set drawn [llength [lsort -unique [concat {*}[lmap name {VDD VSS} { lmap strap $straps($name) { lindex $strap 0 } }]]]]
if {$drawn != $m9_planned} { error "$drawn M9 straps drawn of $m9_planned" }
set per_landing [expr {(int(floor(($landing - $mesh_width) / ($mesh_width + 1.0))) + 1) / 2}]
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
        if {$pieces < $per_landing} { error "bump at column $column, row $row lands on $pieces $name straps" }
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

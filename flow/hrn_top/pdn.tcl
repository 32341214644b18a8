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

# band cells: rails, M5 and M6 straps as in the tile; M7 straps over the whole die take the
# band straps and each tile's M6 pins, M8 and M9 carry power only, and each bump column has a
# VDD strap west of its centre and a VSS strap east of it on M9
set strap_offset 5.0
set m9_width 8.0
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.512 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid top_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid top_grid -layer M9 -width $m9_width -spacing [expr {2 * $strap_offset - $m9_width}] \
    -pitch $bump_pitch -offset [expr {$first_x - $strap_offset - $core_x}] -starts_with POWER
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

# bump pads on M9, each on the strap of its own net and as wide; the pads are the block's supply pins
set m9 [[$block getTech] findLayer M9]
set pad $m9_width
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set port [odb::dbBTerm_create $net $name]
    $port setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $port setIoType INOUT
    set supply($name) $port
}
proc straps {name layer} {
    set found {}
    foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend found [list [$box xMin] [$box xMax]] }
        }
    }
    lsort -integer -index 0 $found
}
set strap_pairs [lmap power [straps VDD $m9] ground [straps VSS $m9] { list $power $ground }]
if {[llength $strap_pairs] != $columns} { error "[llength $strap_pairs] M9 strap pairs for $columns bump columns" }
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        lassign [lindex $strap_pairs $column [expr {$name eq "VDD" ? 0 : 1}]] west east
        set y [expr {$first_y + $row * $bump_pitch}]
        set pin [odb::dbBPin_create $supply($name)]
        odb::dbBox_create $pin $m9 $west [expr {round(($y - $pad / 2) * $dbu)}] $east [expr {round(($y + $pad / 2) * $dbu)}]
        $pin setPlacementStatus FIRM
    }
}
puts "bump pads: $columns x $rows"

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn

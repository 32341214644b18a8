source [file join [file dirname [info script]] setup.tcl]
read_libraries
load_stage floorplan

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 straps across the rows, M6 straps along them; the M6 straps are the
# tile's supply pins, which the top joins from M7
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid tile_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

# the top two rows lie 3.5 um past the last M6 pair, and the input buffers packed along the north
# edge drew the tile's worst drop there; one more pair runs over them, VSS on the rail they share
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]
set edge_rail [expr {([$core yMax] - [$core yMin]) / double($units) - 2 * $row_height}]
add_pdn_stripe -grid tile_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -number_of_straps 1 \
    -starts_with POWER -offset [expr {$edge_rail - 0.384}]
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn

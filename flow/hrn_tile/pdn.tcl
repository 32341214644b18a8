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
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn

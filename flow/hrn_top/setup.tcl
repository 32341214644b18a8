set design hrn_top
set sdc_file $::env(SDC_FILE)
source [file join [file dirname [info script]] .. common settings.tcl]

# the placed tile's abstract and timing views
set tile_dir $::env(TILE_DIR)
set tile_lefs [list $tile_dir/hrn_tile.lef]
set tile_views [dict create slow $tile_dir/hrn_tile_slow.lib fast $tile_dir/hrn_tile_fast.lib]
set ports 8

# channels between tiles, within the 12 um limit
set channel 8.0

set pin_layer M5
set pin_pitch 0.048
set pin_offset 0.012

set north_pattern {g_port*.u_ingress.* g_port*.u_extractor.*}
set south_pattern {g_port*.u_egress.* g_port*.u_responder.*}

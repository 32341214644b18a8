set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
if {[info exists ::env(MACRO_LEFS)]} { foreach lef $::env(MACRO_LEFS) { read_lef $lef } }
read_def $::env(DEF)

set_routing_layers -signal M2-$::env(TOP_LAYER)
global_route -allow_congestion
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set resolution [expr {max(0.1, [$die dx] / double($dbu) / 3000)}]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }] \
    -resolution $resolution $::env(IMAGE)
exit

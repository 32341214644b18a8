# picture of a placed or routed level for the documents
# environment: PLATFORM_DIR, DEF, IMAGE, WIDTH_PX, MACRO_LEFS (optional)
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
if {[info exists ::env(MACRO_LEFS)]} { foreach lef $::env(MACRO_LEFS) { read_lef $lef } }
read_def $::env(DEF)

# cells, blocks and power straps, no signal wires
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/names" visible false
foreach layer {M8 M9} { gui::set_display_controls "Layers/$layer" visible false }

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set resolution [expr {[$die dx] / double($dbu) / $::env(WIDTH_PX)}]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }] \
    -resolution $resolution $::env(IMAGE)
exit

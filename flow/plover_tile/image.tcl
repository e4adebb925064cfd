read_db $::env(TILE_DB)

# cells, macros and the reserved m7 bands, without the power grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/Routing" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Shape Types/*" visible true
if {[info exists ::env(TILE_IMAGE_ROUTING)]} {
  gui::set_display_controls "Layers/*" visible true
}

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / 640.0}]
save_image -area $area -resolution $resolution $::env(TILE_IMAGE)
exit

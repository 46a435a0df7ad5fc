#==========================================================================
# images.tcl  Layout pictures of a placed or routed design
#==========================================================================

# Run as openroad -gui (offscreen), with IMAGE_ODB and IMAGE_DIR set.

read_db $::env(IMAGE_ODB)
set die  [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr { [ord::dbu_to_microns [$die dy]] / 1000.0 }]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Placement and grid
save_image -area $area -resolution $resolution $::env(IMAGE_DIR)/layout_grid.png

# Placement alone
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -resolution $resolution $::env(IMAGE_DIR)/layout_placement.png

# Placement density
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image -area $area -resolution $resolution $::env(IMAGE_DIR)/layout_density.png

exit

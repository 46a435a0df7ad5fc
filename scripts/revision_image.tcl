#==========================================================================
# revision_image.tcl  Picture of the REVISION ECO's cells in the routed block
#==========================================================================

# Run as openroad -gui (offscreen), with IMAGE_ODB (8_revision.odb) and
# IMAGE_FILE set. The picture shows the routed block around the ECO's cells
# (u_regs/eco_revision_*), which are highlighted with their output nets
# (u_regs/revision_*); other wires are hidden. The margin is 4 um.

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_regs/eco_revision_*]
if { [llength $cells] == 0 } {
  puts "revision_image: no cell u_regs/eco_revision_* in $::env(IMAGE_ODB)"
  exit 1
}
set xs {}; set ys {}
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [ord::microns_to_dbu 4]
set area [lmap value [list [expr { [tcl::mathfunc::min {*}$xs] - $margin }] [expr { [tcl::mathfunc::min {*}$ys] - $margin }] \
                          [expr { [tcl::mathfunc::max {*}$xs] + $margin }] [expr { [tcl::mathfunc::max {*}$ys] + $margin }]] {
  ord::dbu_to_microns $value
}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name u_regs/eco_revision_* -highlight 0
select -type Net -name u_regs/revision_* -highlight 1
puts "revision_image: [llength $cells] cells, area $area um"
save_image -area $area -resolution 0.02 $::env(IMAGE_FILE)
exit
